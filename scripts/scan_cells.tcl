# Verilog models of the kit's standard cells from the slow-corner Liberty, for the scan shift simulation
yosys -import
source $::env(ORFS_VARS)

foreach lib $::env(LIB_FILES) {
    if {[string match *fakeram* $lib]} continue
    read_liberty -ignore_miss_func -ignore_miss_dir $lib
}
write_verilog -noattr $::env(SCAN_CELLS)
