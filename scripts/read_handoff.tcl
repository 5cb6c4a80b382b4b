# A view of the hand-off read onto its own netlist in sta, with the SS cells and macros of the kit:
# the parasitics (HANDOFF_SPEF) or the constraints of one mode (HANDOFF_SDC)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] {
    read_liberty $lib
}
foreach macro {fakeram7_128x64 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(HANDOFF_DIR)/uwb_acq.v
link_design uwb_acq

if {[info exists ::env(HANDOFF_SDC)]} {
    read_sdc $::env(HANDOFF_DIR)/$::env(HANDOFF_SDC)
    sta::with_output_to_variable unconstrained {
        check_setup -verbose -unconstrained_endpoints
    }
    set count 0
    regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count
    puts "SDC $::env(HANDOFF_SDC): read, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs, $count unconstrained endpoints"
    exit
}

read_spef $::env(HANDOFF_DIR)/$::env(HANDOFF_SPEF)
set nets [llength [get_nets *]]
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
puts $annotation
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts "SPEF $::env(HANDOFF_SPEF): $nets nets in the netlist, $partial partially unannotated, $unannotated unannotated"
