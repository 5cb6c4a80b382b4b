# Holds the flow's settings, the database at the start of placement and the placed database
# to the floorplan and scan targets. Exits 1 on any miss.
set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc check {name ok detail} {
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr ::failures
    }
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# targets: the requirements' outline, the chain count and the locked routing layers
set target_utilization 52.0
set target_aspect 1.2
set target_chains 32
set limits [read [open $project/signoff/uwb_acq.limits.toml]]
regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_signal_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer

# flow settings
source $::env(CHECK_SETTINGS)
check core_utilization [near [expr {100 * $core_utilization}] $target_utilization 1e-6] \
    "setting [expr {100 * $core_utilization}]%, target $target_utilization%"
check core_aspect [near $core_aspect $target_aspect 1e-6] "setting $core_aspect, target $target_aspect"
check scan_chains [expr {$scan_chains == $target_chains}] "setting $scan_chains, target $target_chains"
check signal_layers [expr {[lindex [split $signal_layers -] end] eq $top_signal_layer}] \
    "setting $signal_layers, top layer $top_signal_layer"
check supply_layers [expr {[lindex $supply_layers end] eq $top_supply_layer}] \
    "setting $supply_layers, top supply layer $top_supply_layer"

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc area {box} {
    return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# utilization at the start of placement: cells, taps and macros over the core
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHECK_START)
set start_block [[$start_db getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$start_block getInsts] {
    set used [expr {$used + [area [$inst getBBox]]}]
}
set utilization [expr {100 * $used / [area [$start_block getCoreArea]]}]
check utilization [near $utilization $target_utilization 1.0] \
    [format "%.2f%% at the start of placement" $utilization]
odb::dbDatabase_destroy $start_db

# the placed database from here on
read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_aspect_measured [expr {double([$core dx]) / [$core dy]}]
set die_aspect_measured [expr {double([$die dx]) / [$die dy]}]
check outline [expr {[near $core_aspect_measured $target_aspect 0.001] && [near $die_aspect_measured $target_aspect 0.001]}] \
    [format "core %.3f x %.3f um (%.4f), die %.3f x %.3f um (%.4f)" [um [$core dx]] [um [$core dy]] \
        $core_aspect_measured [um [$die dx]] [um [$die dy]] $die_aspect_measured]

# macros: bank A on the west edge mirrored to face east, bank B facing west into the channel,
# the statistic macro on the east edge facing west, each on the M4 track of its pins
set bank_a {}
set bank_b {}
set statistic {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {/ .} [$inst getName]]
    if {$master eq $bank_master && [string match "[string map {/ .} $bank_a_path]*" $name]} {
        lappend bank_a $inst
    } elseif {$master eq $bank_master && [string match "[string map {/ .} $bank_b_path]*" $name]} {
        lappend bank_b $inst
    } elseif {$master eq $statistic_master} {
        lappend statistic $inst
    }
}
check macro_count [expr {[llength $bank_a] == 4 && [llength $bank_b] == 4 && [llength $statistic] == 1}] \
    "bank A [llength $bank_a], bank B [llength $bank_b], statistic [llength $statistic]"

# A stack's macros stand bank_gap apart (flow settings), one above the other at the same x.
proc column {insts orient x} {
    set gap [expr {round($::bank_gap * $::dbu)}]
    set ok 1
    set low {}
    set high {}
    foreach inst $insts {
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient || abs([$box xMin] - $x) > $::dbu / 10} {
            set ok 0
        }
        lappend low [$box yMin]
        lappend high [$box yMax]
    }
    set low [lsort -integer $low]
    set high [lsort -integer $high]
    foreach top [lrange $high 0 end-1] bottom [lrange $low 1 end] {
        if {$bottom - $top != $gap} {
            set ok 0
        }
    }
    return $ok
}

set grid [$block findTrackGrid [$tech findLayer M4]]
set track_origin [lindex [$grid getGridY] 0]
set track_pitch [expr {[lindex [$grid getGridY] 1] - $track_origin}]
proc pins_on_track {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($center - $::track_origin) % $::track_pitch != 0} {
            return 0
        }
    }
    return 1
}

# pins on the macro's east face (mirrored) or west face
proc pin_face {inst} {
    set box [$inst getBBox]
    set iterm [$inst findITerm "rd_out\[0\]"]
    set pin [$iterm getBBox]
    if {abs([$pin xMax] - [$box xMax]) < $::dbu / 10} {
        return east
    }
    if {abs([$pin xMin] - [$box xMin]) < $::dbu / 10} {
        return west
    }
    return other
}

if {[llength $bank_a] == 4 && [llength $bank_b] == 4 && [llength $statistic] == 1} {
    set bank_width [[[lindex $bank_a 0] getMaster] getWidth]
    set bank_b_x [[[lindex $bank_b 0] getBBox] xMin]
    set channel [um [expr {$bank_b_x - [$core xMin] - $bank_width}]]
    check bank_a [expr {[column $bank_a MY [$core xMin]] && [pin_face [lindex $bank_a 0]] eq "east"}] \
        "stacked $bank_gap um apart on the west core edge, MY, pins facing [pin_face [lindex $bank_a 0]]"
    check bank_b [expr {[column $bank_b R0 $bank_b_x] && [pin_face [lindex $bank_b 0]] eq "west"
            && [near $channel $channel_width 0.1]}] \
        [format "stacked %.2f um apart, R0, pins facing %s, channel %.2f um" $bank_gap [pin_face [lindex $bank_b 0]] $channel]
    set box [[lindex $statistic 0] getBBox]
    check statistic [expr {[column $statistic R0 [expr {[$core xMax] - [$box getDX]}]]
            && [pin_face [lindex $statistic 0]] eq "west"}] \
        "on the east core edge, R0, pins facing [pin_face [lindex $statistic 0]]"
    set off_track {}
    foreach inst [concat $bank_a $bank_b $statistic] {
        if {![pins_on_track $inst]} {
            lappend off_track [$inst getName]
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend off_track "[$inst getName] ([$inst getPlacementStatus])"
        }
    }
    check macro_tracks [expr {[llength $off_track] == 0}] "pins on M4 tracks and placement fixed: [llength $off_track] misses $off_track"
}

# keep-outs: no standard cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
set macros [concat $bank_a $bank_b $statistic]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
                && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
check keep_out [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
set channel_blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        incr channel_blockages
    }
}
check channel_blockage [expr {$channel_blockages >= 1}] "$channel_blockages partial blockages"

# pin sides and layers
proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBoxes]
    set box [lindex $box 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$::die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$::die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$::die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$::die yMax]} {
        set edge north
    } else {
        set edge inside
    }
    return [list $edge $layer [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set wrong_side {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        clk - rst_n - scan_en - rx_* - scan_in* { set side west }
        report_* - scan_out* { set side east }
        feedthrough_in* { set side south }
        feedthrough_out* { set side north }
        default { set side unknown }
    }
    lassign [pin_place $name] edge layer x
    set level [string range $layer 1 end]
    if {$edge ne $side || $level > [string range $top_signal_layer 1 end]} {
        lappend wrong_side "$name ($edge $layer)"
    }
}
check pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their edge or above $top_signal_layer $wrong_side"

set bank_b_low [expr {[lindex [lsort -integer [lmap inst $bank_b {[$inst getBBox] xMin}]] 0]}]
set bank_b_high [expr {[lindex [lsort -integer [lmap inst $bank_b {[$inst getBBox] xMax}]] end]}]
set misaligned 0
set outside 0
set layers {}
for {set bit 0} {$bit < 160} {incr bit} {
    lassign [pin_place "feedthrough_in\[$bit\]"] - layer_in x_in
    lassign [pin_place "feedthrough_out\[$bit\]"] - layer_out x_out
    if {$x_in != $x_out} {
        incr misaligned
    }
    if {$x_in < $bank_b_low || $x_in > $bank_b_high} {
        incr outside
    }
    dict incr layers $layer_in
    dict incr layers $layer_out
}
check feedthrough_pins [expr {$misaligned == 0 && $outside == 0 && [lsort [dict keys $layers]] eq {M5 M7}}] \
    "$misaligned bits with x differing, $outside outside bank B's column, layers $layers"

# supply rails and straps only on M1 and M2, M5 over the macros, and M8 and M9; block pins on the top supply layer
# (the pads of stacked vias are fill, not straps)
set supply_layers_used {}
set pin_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ni {STRIPE FOLLOWPIN RING}} continue
            dict incr supply_layers_used [[$box getTechLayer] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr pin_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set allowed [concat M1 M2 M5 $supply_layers]
set stray {}
foreach layer [dict keys $supply_layers_used] {
    if {$layer ni $allowed} {
        lappend stray $layer
    }
}
check supply_layers_used [expr {[llength $stray] == 0 && "M8" in [dict keys $supply_layers_used]
        && "M9" in [dict keys $supply_layers_used]}] "layers [lsort [dict keys $supply_layers_used]]"
check supply_pins [expr {[lsort [dict keys $pin_layers]] eq [list $top_supply_layer]}] "pins on [dict keys $pin_layers]"

# chains: from each scan_in through SI and QN, across buffers, to its scan_out
proc buffer_cell {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# next scan input, or the scan output port, driven from a net
proc next_in_chain {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[buffer_cell $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[next_in_chain $output]
            }
        }
    }
    return $found
}

set flops 0
set unswapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr flops
    } elseif {[string match DFF* $master]} {
        incr unswapped
    }
}
check scan_flops [expr {$unswapped == 0}] "$flops scan flops, $unswapped flops without scan"

set stitched 0
set chain_errors {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last {}
    while {1} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            lappend chain_errors "chain $chain branches or breaks after $length flops"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                lappend chain_errors "chain $chain ends on $object"
            }
            if {$last ne {} && [string match $sync_first [$last getName]]} {
                lappend chain_errors "chain $chain ends on the synchronizer's first stage"
            }
            break
        }
        set last $object
        incr length
        set net [[$object findITerm QN] getNet]
    }
    lappend lengths $length
    incr stitched $length
}
check chains [expr {[llength $chain_errors] == 0 && $stitched == $flops}] \
    "$target_chains chains, $stitched of $flops flops, lengths [lsort -integer -unique $lengths] $chain_errors"

puts "[expr {$failures == 0 ? "floorplan check passed" : "floorplan check failed: $failures misses"}]"
exit [expr {$failures == 0 ? 0 : 1}]
