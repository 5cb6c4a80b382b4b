# uwb_acq, scan shift mode (times in ps, capacitances in fF)

# The flow sets clock_tree_built once the tree exists and then reads this file again.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clk at the shift rate
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# scan_en is left free here: it is timed as a shift-rate input with the scan ports' budget,
# so both the shift and the capture paths are checked.

# on-chip variation, 5% each way
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have one timing view for every corner, so they get 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every synchronous port, 30% of the period outside
set port_budget [expr {0.3 * $period}]
set inputs [get_ports {rx_valid rx_data[*] report_ready feedthrough_in[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# rst_n is asynchronous to clk and only feeds the two-flop reset synchronizer.
# A zero input delay gives the timer its path, and the bound below replaces the clock's setup check.
set_input_delay -clock clk 0 [get_ports rst_n]
# Its wire to the first stage keeps the functional bound of 889 ps, without clock latency.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 889
# The synchronizer resolves the arrival, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]
