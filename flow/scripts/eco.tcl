# Last setup, hold, slew and capacitance misses of the routed block, mended on the routed database
set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] measure.tcl]
source [file join [file dirname [info script]] clock_tools.tcl]
file delete $::env(FLOW_DIR)/report.txt

# parasitics that the route stage extracted from this database
set spef [file join [file dirname $::env(FLOW_INPUT)] 5_route.spef]
foreach corner $corners {
    read_spef -corner $corner $spef
}

proc misses {} {
    return [dict create \
        setup [sta::endpoint_violation_count max] \
        hold [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
}

# Setup and hold are mended up to targets above zero, the margins that the design review asks to keep
# (at least +8.4 ps of setup at SS and +3.2 ps of hold at FF, r3's figures). In r3 this stage's
# analysis read +0.2 ps of hold at FF after its swaps where sign-off read -0.4 ps on the same
# input-port path (scan_in[7] into lane 10); in r4 both read the same setup slack (+0.2 ps).
set setup_target 10.0
set hold_target 5.0
proc setup_short {} {
    return [expr {[sta::worst_slack -max] < $::setup_target}]
}
proc hold_short {} {
    return [expr {[sta::worst_slack -min] < $::hold_target}]
}

set before [misses]
report_stage "routed, before the ECO"
tee -append -file $::env(FLOW_DIR)/report.txt [list puts "misses: $before"]

# The clock tree's cells keep the Vt that the tree stage built them in (the LVT buffers of cts.tcl).
# The global-route stage's repair_timing swaps some of them: in r7 it made 16 tree buffers SLVT
# (10 BUFx12, 6 BUFx2) on the branches of lanes 6 and 9 and of the root, which clocked those lanes'
# input registers about 45 ps early and took the spread at SS on the global-route estimate from
# 51.7 to 82.6 ps, over the 80 ps limit. On r7's global-route database, with the placement estimate,
# giving them back their LVT took the spread at SS from 74.6 to 45.6 ps and SS setup from -26.4 to
# -5.8 ps (hold at FF +10.5 to +6.2 ps). Clock gates are left out: their enable is a data pin.
set clock_tree_vt L
set clock_restores {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]
                || $vt eq $clock_tree_vt} {
            continue
        }
        lappend clock_restores [list [$inst getName] ${base}_ASAP7_75t_$clock_tree_vt]
    }
}
tee -append -file $::env(FLOW_DIR)/report.txt [list puts "[llength $clock_restores] clock-tree cells not in the tree's Vt: [lmap restore $clock_restores {lindex $restore 0}]"]

if {[tcl::mathop::+ {*}[dict values $before]] == 0 && ![setup_short] && ![hold_short] && [llength $clock_restores] == 0} {
    # Nothing fails, so the routed database goes on unchanged, with its router patches intact.
    tee -append -file $::env(FLOW_DIR)/report.txt {puts "nothing to mend"}
    file copy -force $::env(FLOW_INPUT) $::env(FLOW_OUTPUT)
    # file copy keeps the input's date, which is older than this stage's stamp: make would then take
    # the stage as never run and run it again on every call (seen in release 1.1's eco1_repair, r12f)
    file mtime $::env(FLOW_OUTPUT) [clock seconds]
    exit
}

# 1. Threshold-voltage swaps. The kit's three Vt libraries draw each cell alike and differ only in the
# implant layers, so a swap keeps every pin shape and wire and needs no routing.
proc vt_variant {master step} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
        return ""
    }
    set order {SL L R}
    set index [expr {[lsearch $order $vt] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set name ${base}_ASAP7_75t_[lindex $order $index]
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
            return ""
        }
    }
    return $name
}

# Cells and pins are looked up by their exact names, since a pattern reads a name's brackets as a class.
proc exact_cell {name} {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL"} {
        error "no cell named $name"
    }
    return $inst
}

proc exact_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "no pin or port named $name"
    }
    return $pin
}

proc footprint {master} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
    return $base
}

# A setup miss is mended by a faster Vt on a cell of its path and a hold miss by a slower one. A swap
# is kept only while every path through the cell keeps the margin of the other check and the
# endpoint's slack grows. (The resizer's own Vt swap is not used: its parasitic estimate routes the
# swapped cells' nets again in the global router, which drops their detailed wires.)
proc path_vt_swaps {check margin rounds {target 0.0}} {
    if {$check eq "setup"} {
        lassign {max min slack_max slack_min {-2 -1}} delay other slack other_slack steps
    } else {
        lassign {min max slack_min slack_max {1 2}} delay other slack other_slack steps
    }
    set swaps 0
    for {set round 0} {$round < $rounds} {incr round} {
        # Paths are read to names first: a swap edits the timing graph, and path objects found
        # before it are no longer valid after it.
        set misses {}
        foreach end [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
            set start [get_full_name [get_property $end startpoint]]
            set cells {}
            set data 0
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {!$data} {
                    set data [expr {[get_full_name $pin] eq $start}]
                    if {!$data} {
                        continue
                    }
                }
                if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                    lappend cells [list [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]]
                }
            }
            # For hold, the capturing register is a candidate too: its Vt sets its hold time. The
            # other check is then read at its output.
            set endpoint_pin [get_property $end endpoint]
            if {$check eq "hold" && ![get_property $endpoint_pin is_port]} {
                set register [get_cells -of_objects $endpoint_pin]
                set outputs [get_pins -quiet -of_objects $register -filter "direction==output"]
                if {[llength $outputs] > 0} {
                    lappend cells [list [get_full_name $register] [get_full_name [lindex $outputs 0]]]
                }
            }
            lappend misses [list [get_full_name $endpoint_pin] $cells]
        }
        if {[llength $misses] == 0} {
            break
        }
        set progress 0
        foreach miss $misses {
            lassign $miss endpoint_name cells
            set endpoint [exact_pin $endpoint_name]
            foreach cell $cells {
                lassign $cell inst_name pin_name
                set slack_before [get_property $endpoint $slack]
                if {$slack_before >= $target} {
                    break
                }
                set inst [exact_cell $inst_name]
                set master [get_property $inst ref_name]
                if {[string match ICG* $master]} {
                    # a clock gate's Vt moves the clock of all its registers
                    continue
                }
                set kept 0
                foreach step $steps {
                    set variant [vt_variant $master $step]
                    if {$variant eq ""} {
                        continue
                    }
                    replace_cell $inst $variant
                    if {[get_property [exact_pin $pin_name] $other_slack] >= $margin
                        && [get_property $endpoint $slack] > $slack_before} {
                        set kept 1
                        break
                    }
                }
                if {$kept} {
                    incr swaps
                    incr progress
                } else {
                    replace_cell $inst $master
                }
            }
        }
        if {$progress == 0} {
            break
        }
    }
    return $swaps
}

# A slew or capacitance miss is mended by a faster Vt on the net's driver, which drives harder, kept
# only while the driver's paths still meet hold and the misses of its kind fall.
proc electrical_vt_swaps {} {
    set swaps 0
    foreach {kind option count} {slew -max_slew max_slew_violation_count capacitance -max_capacitance max_capacitance_violation_count} {
        # the report runs in the scope of with_output_to_variable, so it gets its option by value
        with_output_to_variable text [list report_check_types $option -violators]
        set drivers {}
        foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $text] {
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [exact_pin $pin]] -filter "direction==output"] {
                lappend drivers [get_full_name $driver]
            }
        }
        foreach driver_name [lsort -unique $drivers] {
            set driver [exact_pin $driver_name]
            set inst [get_cells -of_objects $driver]
            set master [get_property $inst ref_name]
            if {[string match ICG* $master]} {
                continue
            }
            set before [sta::$count]
            set kept 0
            foreach step {-1 -2} {
                set faster [vt_variant $master $step]
                if {$faster eq ""} {
                    continue
                }
                replace_cell $inst $faster
                if {[sta::$count] < $before && [get_property $driver slack_min] >= 0} {
                    set kept 1
                    break
                }
            }
            if {$kept} {
                incr swaps
            } else {
                replace_cell $inst $master
            }
        }
    }
    return $swaps
}

# masters before any change
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# A cell swap marks its nets for the global router, which needs an incremental session open for that
# (without one, swapMaster crashes in the router's callback). Ending the session would drop the
# marked nets' wires for routing again, so it stays open unless the second part runs.
global_route -start_incremental
foreach restore $clock_restores {
    lassign $restore name master
    replace_cell [exact_cell $name] $master
}
set restored [misses]
if {[llength $clock_restores] > 0} {
    report_stage "after the clock tree's Vt is restored"
    tee -append -file $::env(FLOW_DIR)/report.txt [list puts "misses: $restored"]
}
set setup_swaps 0
if {[dict get $restored setup] > 0 || [setup_short]} {
    set setup_swaps [path_vt_swaps setup $hold_target 5 $setup_target]
}
set electrical_swaps 0
if {[dict get $restored slew] + [dict get $restored capacitance] > 0} {
    set electrical_swaps [electrical_vt_swaps]
}
set hold_swaps 0
if {[dict get $restored hold] > 0 || [hold_short]} {
    set hold_swaps [path_vt_swaps hold $setup_target 5 $hold_target]
}
set vt_swaps 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set old [lindex [dict get $placed $name] 0]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
        if {[footprint $old] eq [footprint $new]} {
            incr vt_swaps
        } else {
            incr resized
        }
    }
}
set after_swaps [misses]
report_stage "after Vt swaps"
tee -append -file $::env(FLOW_DIR)/report.txt [list puts "$vt_swaps Vt swaps ([llength $clock_restores] clock-tree cells restored, $setup_swaps for setup, $electrical_swaps for slew or capacitance, $hold_swaps for hold), $resized cells of another size\nmisses: $after_swaps"]

# The second part is off because it does not finish. The router has no incremental mode here, so it
# reroutes the whole die pass by pass from the kept guides, at about 40 GB and 15 to 40 minutes a
# pass, however few nets changed. In r2 its markers fell only from 683 to 561 in two passes, and in
# r3 it stopped at DRT-1231 on an untouched net before its first pass ended (runs/eco_reroute.rst).
# Misses that the swaps leave go to sign-off.
set reroute 0

set left [tcl::mathop::+ {*}[dict values $after_swaps]]
if {$resized == 0 && ($left == 0 || !$reroute)} {
    # Every wire stands as routed, so the database is saved with its router patches.
    tee -append -file $::env(FLOW_DIR)/report.txt [list puts "no routing; misses left for sign-off: $left"]
    if {![design_is_routed]} {
        error "some nets lost their wires in the Vt swaps"
    }
    save_stage
    report_stage "after the ECO"
    tee -append -file $::env(FLOW_DIR)/report.txt [list puts "misses: [misses]"]
    exit
}

# 2. Buffers and resized cells, which need placement and routing, in the router session opened above.
# Only new and resized cells may move; cells of a Vt swap keep their place.
remove_fillers

# The resizer leaves clock nets alone, so a gate that drives a macro's clock pin directly gets its buffer here.
set macro_buffers [buffer_macro_clocks BUFx12_ASAP7_75t_L]

# Each repair runs only for a kind of miss that the swaps left, and without margin, so that as few
# nets as possible lose their wires.
if {[dict get $after_swaps slew] + [dict get $after_swaps capacitance] > 0} {
    repair_design -verbose
}
if {[sta::endpoint_violation_count max] > 0} {
    repair_timing -setup -repair_tns 100 -verbose
}
if {[sta::endpoint_violation_count min] > 0} {
    repair_timing -hold -hold_margin 0 -verbose
}

# Hold repair can leave a few endpoints behind (RSZ-0064). Each gets a buffer of its own in front of
# its pin, and another in the next round while it still fails.
set hold_buffers 0
for {set round 0} {$round < 3} {incr round} {
    set report $::env(FLOW_DIR)/hold_left.txt
    report_checks -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1 -format end > $report
    set pins [regexp -all -inline -line {^(\S+/\S+)\s.*\(VIOLATED\)$} [exec cat $report]]
    set pins [lmap {line pin} $pins {set pin}]
    if {[llength $pins] == 0} {
        break
    }
    foreach pin $pins {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [exact_pin $pin] \
            -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
        incr hold_buffers
    }
}
tee -append -file $::env(FLOW_DIR)/report.txt [list puts "$macro_buffers macro clock buffers, $hold_buffers hold buffers by hand"]

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        lappend changed $inst
    } elseif {[footprint [lindex [dict get $placed $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $placed $name] 2]
    }
}

# Nets on a new, resized or moved cell lose their wires and are routed again.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
tee -append -file $::env(FLOW_DIR)/report.txt [list puts "[llength $changed] new or resized cells, $rerouted nets rerouted"]
global_route -end_incremental

# The router can stop with DRT-1231 at a pin that has no access point, on a net that the ECO did not
# touch (r3: lane 14's accumulator[107]/SI, 6 minutes into the first pass). That net's wire is taken
# out too and the route runs again. The message names the pin as the database does, escapes and all.
# Note that the retry runs in this session, where the router keeps its own copy of the design from
# the failed call: in r3 it read neither the design again nor freed its memory, and began its first
# pass with the failed call's 233 markers.
set route_command [list detailed_route -output_drc $::env(FLOW_DIR)/drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 20 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
    set route_log ""
    if {![catch {tee -variable route_log $route_command} message]} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0 || $attempt >= 6} {
        error "detailed route failed: $message"
    }
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "detailed route failed at $pin, which the database does not hold"
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        tee -append -file $::env(FLOW_DIR)/report.txt [list puts "route attempt $attempt: no access point at $pin, its net's wire taken out"]
    }
}
if {![design_is_routed]} {
    error "some nets are not routed"
}
filler_placement $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations > 0} {
    error "$violations placement violations"
}
global_connect
save_stage

# Extraction drops the router's patches from the database in memory, so it comes after the save.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/5_eco.spef
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_DIR)/5_eco.spef
}
report_stage "after the ECO"
tee -append -file $::env(FLOW_DIR)/report.txt [list puts "misses: [misses]"]
