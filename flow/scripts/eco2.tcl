# Release 1.2 ECO: the retired search patched into release 1.1's routed database
set project [file normalize [file join [file dirname [info script]] ../..]]
set report $::env(FLOW_DIR)/report.txt
file delete $report
source [file join [file dirname [info script]] eco_edit.tcl]

# start against release 1.1's placement
set digest_log [exec env DIGEST_INPUT=$::env(FLOW_INPUT) DIGEST_LIST=$::env(FLOW_DIR)/start_placement.txt \
    openroad -no_init -no_splash -exit $project/scripts/placement_digest.tcl 2>@1]
if {![regexp {placement digest (\S+) \((\d+) instances} $digest_log -> start_digest start_instances]} {
    error "no placement digest of $::env(FLOW_INPUT)"
}
set channel [open $::env(ECO2_START_DIGEST)]
set released_digest [string trim [read $channel]]
close $channel
set matches [expr {$start_digest eq $released_digest ? "matches" : "DIFFERS FROM"}]
note "start placement digest $start_digest ($start_instances instances) $matches release 1.1's ($released_digest)"

set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] measure.tcl]

# sign-off's parasitics of the start, for the slack before the change
set start_spef [file join [file dirname $::env(FLOW_INPUT)] 6_final.spef]
foreach corner $corners {
    read_spef -corner $corner $start_spef
}
index_names

# New registers and their input cones come from the patched copy's synthesis. Each new flop sits in the
# detector beside a register of the same clock, so that only its data input crosses from the contexts.
set detector u_search.u_detector
set start_netlist $::env(FLOW_DIR)/start.v
write_verilog $start_netlist
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set cones $::env(FLOW_DIR)/cones.tcl
note [exec python3 $project/flow/scripts/eco_cones.py --new $::env(ECO2_SYNTH) --old $start_netlist \
    --lef {*}[lsort -unique $lefs] --prefix eco2_ --out $cones --patched $detector.tail_last \
    --twin u_front.u_buffer.retire_valid $detector.tail_active \
    --twin u_front.u_buffer.retire_id $detector.report_search_id \
    --twin $detector.grid_retired $detector.grid_cancel \
    --twin $detector.tail_retired $detector.tail_cancel]
set registers {}
set cone_cells {}
set readers {}
set patched ""
set channel [open $cones]
foreach line [split [read $channel] "\n"] {
    switch -- [lindex $line 0] {
        register { lappend registers [lrange $line 1 end] }
        cell { lappend cone_cells [lrange $line 1 end] }
        patched { set patched [lindex $line 1] }
        reader { lappend readers [lindex $line 1] }
        gone { error "register [lindex $line 1] of the start is not in the patched synthesis" }
        "" {}
        default { error "unread line in $cones: $line" }
    }
}
close $channel

# slack of the registers that the ECO touches, before (clock gates among the readers have no D pin)
set twins [lmap register $registers {lindex $register 1}]
set data_readers {}
foreach name $readers {
    if {[[find_instance $name] findITerm D] ne "NULL"} {
        lappend data_readers $name
    }
}
slack_table [lsort -unique [concat $twins $data_readers]] "slack before the ECO"
report_stage "start"

# The router marks every net whose pins change from here on.
global_route -start_incremental

add_registers $registers $cone_cells
note "[llength $registers] registers and [llength $cone_cells] cells of their input cones added"

# The tail decides only while its grid is live: tail_live = tail_last & ~tail_retired & ~retire_tail, with
# retire_tail = retire_valid & (retire_id == report_search_id). Every load of tail_last's QN but the scan
# path moves to ~tail_live, which the gates below form from the flops' QN:
#   ~tail_live = OR3(tail_last.QN, INV(tail_retired.QN), NOR3(retire_valid.QN, XOR(retire_id[0].QN,
#   report_search_id[0].QN), XOR(retire_id[1].QN, report_search_id[1].QN)))
proc register_named {base} {
    set matches [dict keys $::instance_named [string map {\[ \\\[ \] \\\]} $base]\$*]
    if {[llength $matches] != 1} {
        error "$base is [llength $matches] registers"
    }
    return [find_instance [lindex $matches 0]]
}

proc register_qn {base} {
    return [pin_net [register_named $base] QN]
}

set last_n [pin_net [find_instance $patched] QN]
set differs {}
foreach bit {0 1} {
    lappend differs [pin_net [new_gate XOR2x1_ASAP7_75t_R eco2_retire_differs_$bit [list \
        A [register_qn u_front.u_buffer.retire_id\[$bit\]] B [register_qn $detector.report_search_id\[$bit\]]]] Y]
}
set retire_tail [new_gate NOR3x1_ASAP7_75t_R eco2_retire_tail [list \
    A [register_qn u_front.u_buffer.retire_valid] B [lindex $differs 0] C [lindex $differs 1]]]
set retired [new_gate INVx1_ASAP7_75t_R eco2_tail_retired [list A [register_qn $detector.tail_retired]]]
set live_n [new_gate OR3x1_ASAP7_75t_R eco2_tail_live_n [list \
    A $last_n B [pin_net $retired Y] C [pin_net $retire_tail Y]]]

set chain [scan_loads $last_n]
set moved {}
foreach iterm [$last_n getITerms] {
    if {[$iterm isOutputSignal] || $iterm in $chain || [$iterm getInst] in $new_cells} {
        continue
    }
    lappend moved [list [$iterm getInst] [[$iterm getMTerm] getName]]
}
foreach load $moved {
    connect {*}$load [pin_net $live_n Y]
}
note "[llength $moved] loads of $patched moved to ~tail_live: [lsort [lmap load $moved {
    list [string map {\\ ""} [[lindex $load 0] getName]] [lindex $load 1]}]]"

# tail_last's own next state reads tail_last, not tail_live. A moved load whose output also leads to
# tail_last's D would give it the live value there (sign-off's equivalence check found this on the
# first routed result, run r14), so each load pin downstream of a moved load whose cell leads only to
# tail_last's D reads a copy of the moved load that stays on tail_last.
proc endpoints {inst} {
    if {[dict exists $::endpoints_of $inst]} {
        return [dict get $::endpoints_of $inst]
    }
    dict set ::endpoints_of $inst {}
    set found {}
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master getType] eq "BLOCK"} {
                lappend found $iterm
            } else {
                lappend found {*}[endpoints [$iterm getInst]]
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::endpoints_of $inst $found
    return $found
}
set endpoints_of {}
set last_d [[find_instance $patched] findITerm D]
set kept 0
foreach load $moved {
    lassign $load inst pin_name
    set own {}
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal]} {
            continue
        }
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master getType] eq "BLOCK"} {
                set reached [list $iterm]
            } else {
                set reached [endpoints [$iterm getInst]]
            }
            if {$last_d ni $reached} {
                continue
            }
            if {[llength $reached] > 1} {
                error "[[$iterm getInst] getName] leads to tail_last's D and to [expr {[llength $reached] - 1}] other pins"
            }
            lappend own $iterm
        }
    }
    if {[llength $own] == 0} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [expr {[[$iterm getMTerm] getName] eq $pin_name ? $last_n : [$iterm getNet]}]
            lappend inputs [[$iterm getMTerm] getName] $net
        }
    }
    set copy [new_gate [[$inst getMaster] getName] eco2_tail_last_keep_$kept $inputs]
    foreach iterm $own {
        connect [$iterm getInst] [[$iterm getMTerm] getName] [pin_net $copy Y]
    }
    note "[llength $own] pins after [string map {\\ ""} [$inst getName]] read tail_last again through [$copy getName]:\
        [lmap iterm $own {list [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName]}]"
    incr kept
}

# A first-of-search block's grid request is never dropped for a decision with its identifier in the cycle of its
# close, which is an older search's: grid_request_live = grid_request & ~(end_seen & (field_search_id ==
# end_seen_id) & ~field_first). In the start the drop term's bit-1 half is NOR2(end_seen.QN, XOR(end_seen_id[1].QN,
# field_search_id[1].QN)), the only load of end_seen's QN but the scan path, so its XOR input moves to
# OR2(XOR, field_first).
set end_seen_n [register_qn u_search.u_ctrl.end_seen]
set kill {}
foreach iterm [$end_seen_n getITerms] {
    if {[$iterm isOutputSignal] || $iterm in [scan_loads $end_seen_n]} {
        continue
    }
    lappend kill $iterm
}
if {[llength $kill] != 1 || ![string match NOR2x* [[[[lindex $kill 0] getInst] getMaster] getName]]} {
    error "end_seen's QN drives [llength $kill] gates, not one NOR2"
}
set kill_gate [[lindex $kill 0] getInst]
set kill_other [expr {[[[lindex $kill 0] getMTerm] getName] eq "A" ? "B" : "A"}]
set differs_1 [pin_net $kill_gate $kill_other]
set differs_driver [$differs_1 getFirstOutput]
if {$differs_driver eq "NULL" || ![string match XOR2x* [[[$differs_driver getInst] getMaster] getName]]
    || [llength [$differs_1 getITerms]] != 2} {
    error "the drop term's other input is not an XOR with the NOR2 as its only load"
}
set xor_inputs [lsort [lmap pin {A B} {[pin_net [$differs_driver getInst] $pin] getName}]]
set want_inputs [lsort [list [[register_qn u_search.u_ctrl.end_seen_id\[1\]] getName] \
    [[register_qn u_front.u_buffer.field_search_id\[1\]] getName]]]
if {$xor_inputs ne $want_inputs} {
    error "the drop term's XOR reads $xor_inputs, not $want_inputs"
}
set field_first [find_net field_first]
set first_driver [[$field_first getFirstOutput] getInst]
if {![string match INVx* [[$first_driver getMaster] getName]]
    || [pin_net $first_driver A] ne [register_qn u_front.u_buffer.field_first]} {
    error "net field_first is not the inverse of field_first's QN"
}
set first_gate [new_gate OR2x2_ASAP7_75t_R eco2_end_seen_first [list A $differs_1 B $field_first]]
connect $kill_gate $kill_other [pin_net $first_gate Y]
note "drop term of grid_request_live: [string map {\\ {}} [$kill_gate getName]] $kill_other reads\
    [$first_gate getName] = OR2([$differs_1 getName], field_first)"

set shift_pins [stitch_after_twins $registers]
note "[llength $registers] new flops stitched after their twins"

index_fillers
place_new_cells $registers
note "[llength $new_cells] cells added, $fillers_removed fillers taken out"
note "[tap_trees] inputs of new cells moved to the nearest net of their buffer tree"
note "nets of new cells longer than 40 um (half-perimeter): [long_new_nets 40]"
set violations [check_placement -verbose]
if {$violations > 0} {
    error "$violations placement violations"
}

set rerouted [reroute_touched]
note "[llength $rerouted] nets routed again: $rerouted"
set channel [open $::env(FLOW_DIR)/nets.txt w]
puts $channel [join $rerouted \n]
close $channel
save_stage

# pins whose slack the route stage reports after extraction: the data of the new registers, their twins
# and the registers that read tail_last, and the scan inputs on each side of a new flop
set channel [open $::env(FLOW_DIR)/pins.txt w]
foreach name [lsort -unique [concat [lmap register $registers {lindex $register 0}] $twins $data_readers]] {
    puts $channel [list $name D]
}
foreach register $registers {
    puts $channel [list [lindex $register 0] SI]
}
foreach pin $shift_pins {
    puts $channel $pin
}
close $channel
