# Chip-level harness around uwb_acq: times every port bit against registers outside the block,
# once with the block's timing model (HARNESS_VIEW=model) and once with its netlist and parasitics (netlist)
set corner $::env(HARNESS_CORNER)
set mode $::env(HARNESS_MODE)
set view $::env(HARNESS_VIEW)
set folder $::env(HARNESS_DIR)

# kit cells of the corner, then the outside registers
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_*.lib*]]
if {[llength $libs] == 0} {
    error "no standard-cell Liberty of corner $corner"
}
foreach lib $libs {
    read_liberty $lib
}
read_liberty $folder/harness_registers_$corner.lib

# the block
if {$view eq "model"} {
    read_liberty -max $::env(HARNESS_MODEL)
    read_liberty -min $::env(HARNESS_MODEL_EARLY)
} else {
    foreach macro {fakeram7_128x64 fakeram_256x128} {
        read_liberty $lib_dir/$macro.lib
    }
    read_verilog $::env(HARNESS_NETLIST)
}
read_verilog $folder/harness_$mode.v
link_design uwb_acq_harness
if {$view eq "netlist"} {
    read_spef $::env(HARNESS_SPEF)
    sta::with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    # Only the ideal clocks of the outside registers may go without parasitics.
    set unannotated [regexp -all -line {^ \S+} $annotation]
    set budget_clocks [regexp -all -line {^ \S+_budget_clock$} $annotation]
    if {![regexp {Found 0 partially unannotated drivers} $annotation] || $unannotated != $budget_clocks} {
        puts $annotation
        error "the block's parasitics do not cover its nets in the harness"
    }
}

# clk reaches the block's pin with the slew that the models assume
set period [dict get {func 889 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_transition $::env(HARNESS_CLOCK_SLEW) [get_ports clk]
if {$mode eq "func"} {
    set_case_analysis 0 [get_pins launch_scan_en/Q]
}

# The outside registers are ideal and clocked on their own clock of each budget, so the budgets
# stand exactly at the port: launch at the budget after the mean register edge, capture at the
# budget before the next one.
set budgets {}
foreach port [get_ports *_budget_clock] {
    set name [get_name $port]
    create_clock -name [string map {_clock ""} $name] -period $period $port
    lappend budgets [string map {_clock ""} $name]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The netlist gets sign-off's derates, the model none, since it holds them already.
if {$view eq "netlist"} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# mean clock arrival at the block's registers, from the netlist; the model run takes the netlist's
if {$view eq "netlist"} {
    source /opt/signoff/sdc.tcl
    set latency [mean_clock_arrival clk]
} else {
    set latency $::env(HARNESS_LATENCY)
}
foreach clock $budgets {
    regexp {^(launch|capture)_(\d+)p(\d+)_budget$} $clock -> side whole fraction
    set budget [expr {double("$whole.$fraction")}]
    if {$side eq "launch"} {
        set_clock_latency -max [expr {$latency + $budget}] [get_clocks $clock]
        set_clock_latency -min $latency [get_clocks $clock]
    } else {
        set_clock_latency -min [expr {$latency - $budget}] [get_clocks $clock]
        set_clock_latency -max $latency [get_clocks $clock]
    }
}

# one line per port bit and check
set output [open $::env(HARNESS_OUT) w]
puts $output "latency\t$latency"
foreach instance [get_cells {launch_* capture_*}] {
    set name [get_name $instance]
    set pin [get_pins $name/[expr {[string match launch_* $name] ? "Q" : "D"}]]
    foreach {check side} {setup max hold min} {
        puts $output "$name\t$check\t[get_property $pin slack_$side]"
    }
}
close $output

# full paths of one port each way, for the record
foreach {from to} {launch_rx_valid "" "" capture_report_valid} {
    foreach side {max min} {
        if {$from ne ""} {
            report_checks -path_delay $side -from [get_cells $from] -format full_clock_expanded -digits 2
        } else {
            report_checks -path_delay $side -to [get_pins $to/D] -format full_clock_expanded -digits 2
        }
    }
}
