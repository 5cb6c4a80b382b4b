# Copy of the flow constraints with report_status left out of the report outputs, so that it has no output delay

# The flow sets clock_tree_built once the tree exists and then reads this file again.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clk
set period 889
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan shift is off in this mode, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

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

# rx link from the receive sequencer
set rx_inputs [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$outside -max 355 $rx_inputs
set_input_delay {*}$outside -min 0 $rx_inputs

# report interface
set_input_delay {*}$outside -max 445 [get_ports report_ready]
set_input_delay {*}$outside -min 0 [get_ports report_ready]
set report_outputs [get_ports {report_valid report_delay[*] report_bin[*] report_statistic[*]}]
set_output_delay {*}$outside -max 445 $report_outputs
set_output_delay {*}$outside -min 0 $report_outputs

# channel-estimate feedthrough
set_input_delay {*}$outside -max 445 [get_ports {feedthrough_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {feedthrough_in[*]}]
set_output_delay {*}$outside -max 445 [get_ports {feedthrough_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {feedthrough_out[*]}]

# scan ports
set scan_budget [expr {0.3 * $period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# rst_n is asynchronous to clk and only feeds the two-flop reset synchronizer.
# A zero input delay gives the timer its path, and the bound below replaces the clock's setup check.
set_input_delay -clock clk 0 [get_ports rst_n]
# Its wire to the first stage is bounded to one period, without clock latency.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# The synchronizer resolves the arrival, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]

# flow settings of scan_en
unset_case_analysis [get_ports scan_en]

# scan_en only changes while the chains shift at 10 ns, so its paths get eleven functional cycles here
# and are held to the shift period by the shift constraints at sign-off.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]
