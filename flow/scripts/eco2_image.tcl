# Picture of the ECO's gates beside the tail_retired flop, without supplies and fillers
source [file join [file dirname [info script]] load.tcl]

set gate [$block findInst eco2_tail_live_n]
if {$gate eq "NULL"} {
    error "no eco2_tail_live_n gate in $::env(FLOW_INPUT)"
}
set box [$gate getBBox]
set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
save_image -area [list [expr {$x - 6}] [expr {$y - 4}] [expr {$x + 6}] [expr {$y + 4}]] -width 1200 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(FLOW_IMAGE)
