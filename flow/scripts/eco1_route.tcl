# Release 1.1 ECO: incremental detailed route of the ECO's database, fill and extraction
set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] measure.tcl]
set report $::env(FLOW_DIR)/report.txt
file delete $report
set eco_input $::env(FLOW_INPUT)

if {![grt::have_routes]} {
    error "the database holds no global route"
}

# The eco1 stage ran the incremental global route and took out the wires of the nets that it opened;
# every other net keeps release 1.0's wires, and the router works only where the ECO left nets
# unrouted or its own checks find a marker (trial t13 on run r12's build, attempt a3).
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# Nets that stopped an earlier route of this database with DRT-1231 lose their wires too
# (eco/route_open_nets.txt, which says where each was seen).
set opened 0
set channel [open [file join [file dirname [info script]] .. .. eco route_open_nets.txt]]
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco/route_open_nets.txt names $name, which the database does not hold"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr opened
    }
}
close $channel
tee -append -file $report [list puts "nets without wires from the eco1 stage: $unrouted; opened here: $opened"]

# The clock tree's root nets carry non-default rules (double spacing). With them on, the router read
# release 1.0's tree wires back against the rails at that spacing, marked them over the whole die and
# reworked it in every pass (t13, attempt a1: 1,205 markers, then 546, then DRT-1231). The rules come
# off for the route and go back before the save. Each of those nets keeps a copy of its wire, owned
# by no net, since the router writes back every wire of a net without a rule as default-rule
# segments: where the net's routing is as before, the copy goes back and the net keeps its rule on
# every segment; where the router moved it, the new wire stays.
set ndr_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    set saved NULL
    if {[$net getWire] ne "NULL"} {
        set saved [odb::dbWire_create $block]
        $saved append [$net getWire]
    }
    lappend ndr_nets [list $net $rule $saved]
    $net setNonDefaultRule NULL
}
tee -append -file $report [list puts "non-default rules taken off for the route: [llength $ndr_nets]"]
set names_file $::env(FLOW_DIR)/ndr_nets.txt
set channel [open $names_file w]
puts $channel [join [lmap triple $ndr_nets {[lindex $triple 0] getName}] \n]
close $channel
write_def $::env(FLOW_DIR)/before.def

# The router stops with DRT-1231 where a pin has no access point: the log names the pin, whose net
# then goes into eco/route_open_nets.txt.
set drc_report $::env(FLOW_DIR)/drc.rpt
tee -variable route_log [list detailed_route -output_drc $drc_report -drc_report_iter_step 1 \
    -droute_end_iter 20 -verbose 1]
set passes [regexp -all -inline -line {Number of violations = \d+} $route_log]
tee -append -file $report [list puts "router markers by pass: [lmap pass $passes {lindex $pass end}]"]

# antennas, rerouting what the repair touched
for {set round 0} {$round < 5 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
}
if {[check_antennas -report_file $::env(FLOW_DIR)/antennas.rpt] > 0} {
    error "antenna violations after the ECO's route"
}
if {![design_is_routed]} {
    error "some nets are not routed"
}
set markers 0
if {[file exists $drc_report]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
tee -append -file $report [list puts "detailed route: $markers router markers (see $drc_report)"]

# The tree's nets get their rules back; those that the router left as they were get their saved
# wires back as well (flow/scripts/def_routing.py compares the routing without the rule tags).
write_def $::env(FLOW_DIR)/after.def
set unchanged [split [string trim [exec python3 [file join [file dirname [info script]] def_routing.py] \
    $::env(FLOW_DIR)/before.def $::env(FLOW_DIR)/after.def $names_file]] \n]
set restored 0
foreach triple $ndr_nets {
    lassign $triple net rule saved
    if {$saved ne "NULL" && [$net getName] in $unchanged} {
        odb::dbWire_destroy [$net getWire]
        $saved attach $net
        incr restored
    } elseif {$saved ne "NULL"} {
        odb::dbWire_destroy $saved
    }
    $net setNonDefaultRule $rule
}
tee -append -file $report [list puts "tree nets given back their saved wires: $restored of [llength $ndr_nets]"]
file delete $::env(FLOW_DIR)/before.def $::env(FLOW_DIR)/after.def

# fill again, under a prefix of its own
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations > 0} {
    error "$violations placement violations"
}
global_connect
check_supplies
save_stage

# Extraction drops the router's patches from the database in memory, so it comes after the save.
# The SPEF takes the route stage's name, since the eco1_repair stage (release 1.0's ECO script) reads it
# by that name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_DIR)/5_route.spef
}
report_stage "after the ECO's route, extracted"
set rows {}
set channel [open [file join [file dirname $eco_input] pins.txt]]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line name pin_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    lappend rows [format "%-60s %-3s %8.1f %8.1f" [string map {\\ ""} $name] $pin_name \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $channel
tee -append -file $report [list puts "\nslack after the ECO (ps, setup and hold, worst of SS and FF)\n[join $rows \n]"]
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $report {report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
