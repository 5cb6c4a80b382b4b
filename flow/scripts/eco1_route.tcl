# Release 1.1 ECO: detailed route of the ECO's database over the whole die, fill and extraction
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

# The eco1 stage ran the incremental global route, so every net has its guides: the route stage's for
# the nets that the ECO left alone, new ones for the nets that it opened. Started on the routed database
# with the other wires kept (run t11 on r10's build),
# it took 40 GB and reworked the whole die in every pass, its markers fell only from 1,205 to 551 in its
# second pass, and it stopped twice with DRT-1231 on pins far from the change that the ECO had not touched
# (lane 12's accumulator[268] SI in the first pass, the detector's drained_q[14] D in the third). So every
# signal wire is taken out and the die is routed again from its guides, as the route stage did, which
# 'signoff help closing' gives as the other cure for that stop. Power and ground keep their special wires.
# (Trial t13 found the cause of the rework, the tree's non-default rules read back against the rails; this
# stage does not yet take its kept-wire method.)
set taken 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
    }
}
tee -append -file $report [list puts "signal wires taken out ahead of the route: $taken"]

# the route stage's call, with its thread count and passes
set drc_report $::env(FLOW_DIR)/drc.rpt
tee -variable route_log [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 \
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
