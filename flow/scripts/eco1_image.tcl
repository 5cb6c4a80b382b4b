# Picture of the ECO beside the new shadow_strongest flop and its twin, without supplies and fillers
source [file join [file dirname [info script]] load.tcl]

set flop [$block findInst {u_front.u_contexts.shadow_strongest$_DFFE_PP_}]
if {$flop eq "NULL"} {
    error "no shadow_strongest flop in $::env(FLOW_INPUT)"
}
set box [$flop getBBox]
set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
save_image -area [list [expr {$x - 4}] [expr {$y - 2.5}] [expr {$x + 4}] [expr {$y + 2.5}]] -width 1200 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(FLOW_IMAGE)
