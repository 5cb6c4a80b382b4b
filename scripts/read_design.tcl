# Reads CHECK_INPUT, a database or a netlist linked against the kit's LEFs
source $::env(ORFS_VARS)

set input $::env(CHECK_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_verilog $input
    link_design uwb_acq
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
