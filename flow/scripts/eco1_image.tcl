# Picture of the ECO's area: its new cells highlighted, without supplies and fillers
source [file join [file dirname [info script]] load.tcl]

set new_cells {}
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]] || [string match *strongest* [$inst getName]]} {
        lappend new_cells $inst
    }
}
if {[llength $new_cells] == 0} {
    error "no cell of the ECO in $::env(FLOW_INPUT)"
}
set xs {}
set ys {}
foreach inst $new_cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [dbu 5]
set area [list [um [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] [um [expr {[tcl::mathfunc::min {*}$ys] - $margin}]] \
    [um [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] [um [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]
gui::clear_highlights -1
foreach inst $new_cells {
    gui::highlight_inst [$inst getName] 0
}
save_image -area $area -width 1200 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(FLOW_IMAGE)
