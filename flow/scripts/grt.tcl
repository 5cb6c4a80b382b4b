# Global route of the signal and clock nets on M2 to M7, antennas, and repair on the routed estimates
set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] measure.tcl]
file delete $::env(FLOW_DIR)/report.txt

# The M8 and M9 straps lie above the routing layers that load.tcl sets, so the router leaves the grid alone.
# With 0.25 on every layer, the router of run r2's first try used 39% of M2 and 40% of M3 but 2% of M6
# and 0.7% of M7, and r1's detailed route spent its first three hours on the crowded lower layers.
# Less room on M2 and M3 moves the long wires up.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15

# Pin access comes first in the session too, as mirroring does in the split stage. After the net split in
# the same session it chose another access pattern for one inverter in r9b than in r9 (_186688_, M1 at
# y 45 against 81), while on the split database read afresh it gave r9's in every run.
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(FLOW_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage "after global route"

# slew and capacitance, then setup and hold, each followed by legal placement and rerouting of the moved nets.
# The repairs aim past the limits, since run r1 lost up to 13 ps of hold (an input port into the queue),
# 1.3 ps of setup and 2% of slew between this stage's estimate and the extracted routed layout;
# a routed block that meets its limits lets the ECO stage pass it on unchanged.
# In r2, with a slew margin of 5%, the routed layout had 35 slew misses at SS up to 389 ps (the estimate
# after repair stayed under 304 ps), nearly all on lane flops' QN nets that also reach the next SI pin;
# Vt swaps mended 34 of them. A margin of 20% brings the estimate's target to 256 ps.
# The clock gates are kept out of the repairs. Their enable is a data pin, so repair_timing swapped two
# lane gates to SLVT in r6 and clocked their 194 flops about 60 ps early, which took the tree's spread
# at SS from 51.7 to 95.9 ps. Their masters are barred, not the cells: with the cells dont_touch,
# repair_design stopped in r7 (RSZ-3006) where it buffered a net whose loads include a gate's enable.
set clock_gate_masters [get_lib_cells */ICG*]
set_dont_use $clock_gate_masters
repair_design -slew_margin 20 -cap_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/congestion_repair_timing.rpt
unset_dont_use $clock_gate_masters

# antennas
if {[check_antennas] > 0} {
    repair_antennas -iterations 5
    check_placement -verbose
}
check_antennas -report_file $::env(FLOW_DIR)/antennas.rpt

set violations [check_placement -verbose]
if {$violations > 0} {
    error "$violations placement violations"
}
global_connect
estimate_parasitics -global_routing
report_stage "after repair"
tee -append -file $::env(FLOW_DIR)/report.txt {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $::env(FLOW_DIR)/report.txt {report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $::env(FLOW_DIR)/report.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

save_stage
