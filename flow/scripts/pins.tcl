# Pins on the edges that their data flows through
source [file join [file dirname [info script]] load.tcl]

set die [$block getDieArea]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set core [$block getCoreArea]
set core_ly [um [$core yMin]]
set core_uy [um [$core yMax]]

# the nearest track of a layer, in um
proc on_track {layer direction value} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    if {$direction eq "x"} {
        set origins [$grid getGridX]
    } else {
        set origins [$grid getGridY]
    }
    set origin [lindex $origins 0]
    set pitch [expr {[lindex $origins 1] - $origin}]
    return [um [expr {$origin + round(($value * $::dbu - $origin) / double($pitch)) * $pitch}]]
}

proc pin_size {layer edge} {
    set width [um [[$::tech findLayer $layer] getWidth]]
    if {$edge in {west east}} {
        return [list $::pin_depth $width]
    }
    return [list $width $::pin_depth]
}

proc place {name layer edge position} {
    switch $edge {
        west  { set location [list 0 [on_track $layer y $position]] }
        east  { set location [list $::die_ux [on_track $layer y $position]] }
        south { set location [list [on_track $layer x $position] 0] }
        north { set location [list [on_track $layer x $position] $::die_uy] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
        -pin_size [pin_size $layer $edge] -force_to_die_boundary
}

# spread pins evenly over a band of an edge, first name at the low end
proc spread {names layer edge low high} {
    set count [llength $names]
    set pitch [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        place $name $layer $edge [expr {$low + ($index + 0.5) * $pitch}]
        incr index
    }
}

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# macro outlines by edge
set west_macros {}
set east_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {abs([$box xMin] - [$core xMin]) < $dbu} {
        lappend west_macros [list [um [$box yMin]] [um [$box yMax]]]
    } elseif {abs([$box xMax] - [$core xMax]) < $dbu} {
        lappend east_macros [list [um [$box yMin]] [um [$box yMax]]]
    }
}
proc extent {spans} {
    set low [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
    set high [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
    return [list $low $high]
}
lassign [extent $west_macros] bank_low bank_high
lassign [extent $east_macros] statistic_low statistic_high

# west: clock, reset and the rx link north of bank A, on M4 where the macros leave it free
set west_names [concat {clk rst_n scan_en rx_valid} [bus rx_data 32]]
spread $west_names $pin_layer_horizontal west [expr {$bank_high + $macro_halo}] [expr {$core_uy - $macro_halo}]

# east: report interface south of the statistic macro
set east_names [concat {report_ready report_valid} [bus report_status 16] [bus report_statistic 32] \
    [bus report_bin 3] [bus report_delay 7]]
spread $east_names $pin_layer_horizontal east [expr {$core_ly + $macro_halo}] [expr {$statistic_low - $macro_halo}]

# Chain i runs west to east through band i of the core, counted from the south.
# Its pins are on M6, which passes over the macros at both edges.
spread [bus scan_in $scan_chains] $pin_layer_over_macro west $core_ly $core_uy
spread [bus scan_out $scan_chains] $pin_layer_over_macro east $core_ly $core_uy

# Feedthrough bit i enters south and leaves north at the same x, over bank B's column,
# even bits on M5 and odd bits on M7, which pass over the macros.
set bank_b_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $bank_master
            && abs([[$inst getBBox] xMin] - [$core xMin]) >= $dbu} {
        set box [$inst getBBox]
        set bank_b_x [list [um [$box xMin]] [um [$box xMax]]]
    }
}
set corridor_center [expr {([lindex $bank_b_x 0] + [lindex $bank_b_x 1]) / 2}]
set corridor_low [expr {$corridor_center - 80 * $feedthrough_pitch / 2}]
for {set bit 0} {$bit < 160} {incr bit} {
    set layer [lindex $feedthrough_layers [expr {$bit % 2}]]
    set x [on_track $layer x [expr {$corridor_low + $bit * $feedthrough_pitch / 2}]]
    place "feedthrough_in\[$bit\]" $layer south $x
    place "feedthrough_out\[$bit\]" $layer north $x
}

save_stage
