# Scratch sessions of the ECO's route (ECO1_SCRATCH): route the open nets of a DEF whose other nets are held
# as special wires, write a database's DEF, or read a DEF back into a database
source [file join [file dirname [info script]] ../settings.tcl]
source $::env(ORFS_VARS)

if {$::env(ECO1_SCRATCH) eq "write"} {
    read_db $::env(FLOW_INPUT)
    write_def $::env(ECO1_DEF)
    exit
}

read_lef $::env(TECH_LEF)
foreach lef [lsort -unique [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] {
    read_lef $lef
}
read_def $::env(ECO1_DEF)
if {$::env(ECO1_SCRATCH) eq "read"} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
            $blockage setSoft
        }
    }
    write_db $::env(FLOW_OUTPUT)
    exit
}

# The global router finds the clock nets through the timer, so that they keep to the clock layers.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(FLOW_SDC)

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $::env(FLOW_DIR)/scratch_congestion.rpt -verbose
detailed_route -output_drc $::env(ECO1_DRC_REPORT) -drc_report_iter_step 1 -droute_end_iter 12 -verbose 1
write_def $::env(ECO1_ROUTED_DEF)
