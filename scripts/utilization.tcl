# Utilization of the core at the start of placement: standard cells and macros over the core area
source [file join [file dirname [info script]] read_design.tcl]
source $::env(CHECK_TARGETS)

# Fill and decap cells are left out, so that a filled database reads as it was placed.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

puts [format "%s: %d cells %.1f um2, %d macros %.1f um2, core %.1f um2" $input $cells $cell_area \
    $macros $macro_area $core_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    puts [format "FAIL utilization %.2f%%, target %.1f%% +- %.1f" $utilization $utilization_target \
        $utilization_tolerance]
    exit 1
}
puts [format "PASS utilization %.2f%%, target %.1f%% +- %.1f" $utilization $utilization_target $utilization_tolerance]
