# A view of the hand-off read onto its own netlist in sta, with the cells of one corner of the kit
# (HANDOFF_CORNER, SS unless set) and its macros: the parasitics (HANDOFF_SPEF) or the constraints of one
# mode (HANDOFF_SDC)
set corner SS
if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*]]
if {[llength $libs] == 0} {
    error "no standard-cell Liberty of corner $corner"
}
foreach lib $libs {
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
