# Picture of the routed block, without the supply nets and the filler cells
source [file join [file dirname [info script]] load.tcl]

save_image -width 800 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(FLOW_IMAGE)
