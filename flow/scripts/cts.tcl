# Clock tree through the lane, bank, statistic and register-group gates, then repair at SS and FF
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] measure.tcl]
source [file join [file dirname [info script]] clock_tools.tcl]
file delete $::env(FLOW_DIR)/report.txt

# placed cells mirrored in a fresh session (see the global-route stage)
optimize_mirroring

estimate_parasitics -placement

# tree
# The macros stay on their gates, which drive macros only. Taken off and hung back after the
# tree, four bank macros sat on an unbuffered gate output at over 1 ns. Dummy loads are off
# because, with two corners loaded, the builder picks an inverter from the fast library that
# has no layout master (CTS-0118).
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
buffer_macro_clocks $clock_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Far-apart sinks of one driver: sign-off's limit is 60 ps at TT; on this estimate SS reads 5% above TT
# on these wire-bound nets, and in r2 the routed slews read below the estimate (87.9 against 109.8 ps).
set clones [clone_clock_drivers 55.0]
tee -append -file $::env(FLOW_DIR)/report.txt [list puts "$clones clock drivers cloned for far sinks"]
detailed_placement
estimate_parasitics -placement

# register-only subtrees under the port, whose tops take delay for the ungated flops
proc gates_below {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            incr count
        } elseif {[string match BUF* $master]} {
            incr count [gates_below [[$inst findITerm Y] getNet]]
        }
    }
    return $count
}

proc register_tops {net} {
    set tops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {[gates_below $output] == 0} {
            lappend tops $inst
        } else {
            lappend tops {*}[register_tops $output]
        }
    }
    return $tops
}

# the gate or register-only subtree above each sink, and its mean latency at SS
proc group_latencies {tops} {
    set latencies {}
    foreach pin [all_registers -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        if {$late eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        while {1} {
            set driver NULL
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[string match ICG* [[$inst getMaster] getName]] || $inst in $tops} {
                dict lappend latencies [$inst getName] $late
                break
            }
            set iterm [$inst findITerm A]
        }
    }
    return [dict map {name values} $latencies {mean $values}]
}

# Latency balance: every group that ends more than a tolerance below the latest gets a chain of
# buffers in front of its gate's clock pin, or of its subtree's top. The chain length comes from
# the deficit and the delay that a buffer added in the previous pass.
set delay_buffer BUFx2_ASAP7_75t_L
set balance_tolerance 6.0
set step 20.0
set inserted 0
set tops [register_tops [[$block findBTerm clk] getNet]]
set means [group_latencies $tops]
set target [tcl::mathfunc::max {*}[dict values $means]]
set balance_title [format "\n== latency balance to %.1f ps at SS" $target]
tee -append -file $::env(FLOW_DIR)/report.txt [list puts $balance_title]
for {set pass 1} {$pass <= 4} {incr pass} {
    set added {}
    dict for {name mean} $means {
        set deficit [expr {$target - $mean}]
        if {$deficit <= $balance_tolerance} {
            continue
        }
        set count [expr {max(1, round($deficit / $step))}]
        set inst [$block findInst $name]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        lassign [$inst getLocation] x y
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            insert_clock_buffer [list [$inst findITerm $pin]] $delay_buffer clock_delay_[incr inserted] $x $y
        }
        dict set added $name [list $mean $count]
    }
    if {[dict size $added] == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    set means [group_latencies $tops]
    set gains [dict values [dict map {name entry} $added {
        expr {([dict get $means $name] - [lindex $entry 0]) / [lindex $entry 1]}
    }]]
    set step [expr {max(5.0, [mean $gains])}]
    set pass_line [format "pass %d: %d groups delayed, %.1f ps a buffer" $pass [dict size $added] $step]
    tee -append -file $::env(FLOW_DIR)/report.txt [list puts $pass_line]
}
tee -append -file $::env(FLOW_DIR)/report.txt [list puts "$inserted delay buffers"]

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
if {[regexp {not found|no valid objects} $sdc_messages]} {
    error "constraints name objects that do not exist"
}
check_constraints
report_stage "after the tree, before repair"
report_clock_skew
report_clock_latency

# repair at both corners, the clock gates kept at their masters (see the global-route stage)
set clock_gate_masters [get_lib_cells */ICG*]
set_dont_use $clock_gate_masters
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
unset_dont_use $clock_gate_masters

# Mirroring waits for the global-route stage (see there).
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
    error "$violations placement violations"
}
global_connect
check_supplies

estimate_parasitics -placement
report_stage "after repair"
tee -append -file $::env(FLOW_DIR)/report.txt {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $::env(FLOW_DIR)/report.txt {report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1}

save_stage
