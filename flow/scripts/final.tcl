# Final database, DEF, netlist, parasitics, timing at SS and FF, and the merged GDS
set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] measure.tcl]
file delete $::env(FLOW_DIR)/report.txt

global_connect
save_stage

set final $::env(FLOW_DIR)/6_final
write_def $final.def

# Fill and taps have no timing view and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final.v

# Extraction drops the router's patches from the database in memory, so it comes after the save and the DEF.
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
foreach corner $corners {
    read_spef -corner $corner $final.spef
}
report_stage "final, extracted"
tee -append -file $::env(FLOW_DIR)/report.txt {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $::env(FLOW_DIR)/report.txt {report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $::env(FLOW_DIR)/report.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# GDS
# KLayout finds the LEF files relative to the DEF's folder, so the technology file is written beside the DEF.
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set relative [lmap lef $lefs {
    set up [lrepeat [llength [file split [file normalize $::env(FLOW_DIR)]]] ..]
    file join {*}$up {*}[lrange [file split [file normalize $lef]] 1 end]
}]
set template [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
set technology [read $template]
close $template
regsub {<lef-files>.*?</lef-files>} $technology [join [lmap lef $relative {string cat <lef-files> $lef </lef-files>}] ""] technology
set output [open $::env(FLOW_DIR)/klayout.lyt w]
puts -nonewline $output $technology
close $output

exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$final.def \
    -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd out_file=$final.gds \
    -rd tech_file=$::env(FLOW_DIR)/klayout.lyt -rd layer_map= \
    -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
