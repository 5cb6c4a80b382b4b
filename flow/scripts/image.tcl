# Picture of the placed block, without the supply nets
source [file join [file dirname [info script]] load.tcl]

save_image -width 600 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $::env(FLOW_IMAGE)
