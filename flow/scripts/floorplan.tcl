# Core and die of uwb_acq, and the utilization that the synthesized area gives
source [file join [file dirname [info script]] load.tcl]

# Flops are counted at the size of their scan twins, since the swap comes before placement.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_flop_map [$master getName]]} {
        set master [$db findMaster [dict get $scan_flop_map [$master getName]]]
        incr flops
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# taps, estimated from a first cut of the core
set area [expr {($cell_area + $macro_area) / $core_utilization}]
set height [expr {sqrt($area / $core_aspect)}]
set rows [expr {$height / $row_height}]
set taps [expr {round($rows * ($core_aspect * $height / (2 * $tap_distance) + 2))}]
set tap_total [expr {$taps * $tap_area}]

# core at the target utilization, a whole number of rows high and 1.2 times as wide
set area [expr {($cell_area + $macro_area + $tap_total) / $core_utilization}]
set target_rows [expr {round(sqrt($area / $core_aspect) / $row_height)}]
set target_sites [expr {round($core_aspect * $target_rows * $row_height / $site_width)}]

# The outline was frozen with the RTL, so later netlists keep it and only the utilization moves.
set rows $core_rows
set sites $core_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
    -site asap7sc7p5t
source $::env(MAKE_TRACKS)

# one tie cell for each load
set tie_lo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_hi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tie_lo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tie_hi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

set report [open $::env(FLOW_DIR)/floorplan.rpt w]
puts $report [format "cell area        %10.1f um2 (flops at scan size: %d)" $cell_area $flops]
puts $report [format "macro area       %10.1f um2" $macro_area]
puts $report [format "tap estimate     %10.1f um2 (%d taps)" $tap_total $taps]
puts $report [format "core             %.3f x %.3f um (%d rows, %d sites)" $core_width $core_height $rows $sites]
puts $report [format "core at target   %d rows, %d sites" $target_rows $target_sites]
puts $report [format "die              %.3f x %.3f um" $die_width $die_height]
puts $report [format "aspect           %.4f" [expr {$core_width / $core_height}]]
puts $report [format "utilization      %.2f%%" \
    [expr {100 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]]
close $report
puts [exec cat $::env(FLOW_DIR)/floorplan.rpt]

save_stage
