# Picture of the placed block: cells as outlines, without the supply nets
source [file join [file dirname [info script]] load.tcl]

# Below about one pixel a row, the cells are not drawn at all.
save_image -width 900 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Shape Types/Pins} false} \
    $::env(FLOW_IMAGE)
