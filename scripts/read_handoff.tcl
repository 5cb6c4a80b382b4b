# A view of the hand-off read onto its own netlist in sta, with the cells of one corner of the kit
# (HANDOFF_CORNER, SS unless set) and its macros: the parasitics (HANDOFF_SPEF), the constraints of one
# mode (HANDOFF_SDC), or the full paths from some input ports (HANDOFF_PATHS, below)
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

# Setup and hold paths from each port of HANDOFF_PATHS, in the format of sign-off's path reports, on the
# parasitics of one corner (HANDOFF_PARASITICS_FILE) and the project's functional constraints
# (HANDOFF_FUNC_SDC) with the ports' budgets of sign-off's session (HANDOFF_REFERENCE, HANDOFF_BUDGETS),
# into HANDOFF_PATHS_OUT.setup and .hold
if {[info exists ::env(HANDOFF_PATHS)]} {
    read_spef $::env(HANDOFF_PARASITICS_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_FUNC_SDC)
    # The constraints are in ps; the reports are in ns, as sign-off writes them.
    set_cmd_units -time ns
    # The register nearest the mean clock arrival depends on the session, so each port's budgets are
    # set again from the register and the budgets (in ns) that sign-off's session used.
    set reference [get_pins $::env(HANDOFF_REFERENCE)]
    foreach {port max min} $::env(HANDOFF_BUDGETS) {
        set_input_delay -clock clk -reference_pin $reference -max $max [get_ports $port]
        set_input_delay -clock clk -reference_pin $reference -min $min [get_ports $port]
    }
    foreach {kind side} {setup max hold min} {
        set file $::env(HANDOFF_PATHS_OUT).$kind
        file delete $file
        foreach port $::env(HANDOFF_PATHS) {
            report_checks -path_delay $side -from [get_ports $port] -format full_clock_expanded \
                -fields {slew cap fanout} -digits 4 >> $file
        }
    }
    puts "PATHS $corner: [llength $::env(HANDOFF_PATHS)] ports"
    exit
}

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
