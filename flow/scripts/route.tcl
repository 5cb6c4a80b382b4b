# Detailed route, filler cells, the routed database, and its extracted timing
set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] measure.tcl]
file delete $::env(FLOW_DIR)/report.txt

if {![grt::have_routes]} {
    error "the database holds no global route"
}

# The router's result depends on its thread count, so the count is fixed by the flow and not left to the machine.
set drc_report $::env(FLOW_DIR)/drc.rpt
# The routing layers are those that load.tcl sets (set_routing_layers).
# In run r1 the markers fell to six by the fifth iteration and then stayed through the router's
# default 64, which cost an hour; twenty leave room for a harder placement.
detailed_route -output_drc $drc_report -output_maze $::env(FLOW_DIR)/maze.log \
    -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1

# antennas, rerouting what the repair touched
for {set round 0} {$round < 5 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
}
check_antennas -report_file $::env(FLOW_DIR)/antennas.rpt

if {![design_is_routed]} {
    error "some nets are not routed"
}

# fill
filler_placement $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations > 0} {
    error "$violations placement violations"
}
global_connect

set markers 0
if {[file exists $drc_report]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
tee -append -file $::env(FLOW_DIR)/report.txt [list puts "\n== detailed route\nrouter violations $markers"]

save_stage

# Extraction drops the router's patches from the database in memory, so it comes after the save.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_DIR)/5_route.spef
}
report_stage "routed, extracted"
tee -append -file $::env(FLOW_DIR)/report.txt {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $::env(FLOW_DIR)/report.txt {report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $::env(FLOW_DIR)/report.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
