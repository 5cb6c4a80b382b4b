# SPEF of the hand-off onto its own netlist, with the SS cells and macros of the kit
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] {
    read_liberty $lib
}
foreach macro {fakeram7_128x64 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(HANDOFF_DIR)/uwb_acq.v
link_design uwb_acq
read_spef $::env(HANDOFF_DIR)/$::env(HANDOFF_SPEF)

set nets [llength [get_nets *]]
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
puts $annotation
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts "SPEF $::env(HANDOFF_SPEF): $nets nets in the netlist, $partial partially unannotated, $unannotated unannotated"
