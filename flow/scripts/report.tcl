# Placed timing at the slow corner, with the plan's budgets, and the cell statistics
set report $::env(FLOW_DIR)/timing.rpt
file delete $report

proc section {title command} {
    tee -append -file $::report [list puts "\n== $title"]
    tee -append -file $::report [list uplevel #0 $command]
}

proc paths {from to} {
    report_checks -from $from -to $to -path_delay max -fields {fanout cap slew} -digits 1
    report_checks -from $from -to $to -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -format end -digits 1
}

section "worst slack" {report_wns; report_tns; report_worst_slack -min}
section "worst paths" {
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
    report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
}
section "constraint check" {check_setup -verbose}

# the plan's budgets
set advance [get_pins u_search.u_ctrl.advance*/CLK]
section "advance to the lane, buffer and detector flops" {paths $advance [all_registers -data_pins]}
section "advance to the clock gates" {paths $advance [get_pins *u_icg/ENA]}
section "broadcast hop" {
    paths [get_pins u_search.u_broadcast.broadcast*/CLK] [get_pins u_search.g_lane*.u_lane.operand*/D]
}
section "accumulate loop" {
    paths [get_pins {u_search.g_lane*.u_lane.operand*/CLK u_search.g_lane*.u_lane.chip*/CLK
        u_search.g_lane*.u_lane.accumulator*/CLK}] [get_pins u_search.g_lane*.u_lane.accumulator*/D]
}
section "buffer macro reads" {paths [get_pins u_front.u_buffer.u_bank_*.u_macro/clk] [all_registers -data_pins]}
section "statistic macro reads" {paths [get_pins u_search.u_detector.u_statistic.u_macro/clk] [all_registers -data_pins]}
foreach group {rx_* report_ready feedthrough_in* scan_en scan_in*} {
    section "inputs $group" [list paths [get_ports $group] [all_registers -data_pins]]
}
foreach group {report_* feedthrough_out* scan_out*} {
    section "outputs $group" [list paths [all_registers -clock_pins] [get_ports $group]]
}
section "rst_n bound" {report_checks -from [get_ports rst_n] -path_delay max -digits 1}

# cells
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict incr counts all
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* $master]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[string match *_SL $master]} {
        dict incr counts slvt
    }
    switch -glob $master {
        SDFH* - DFF* { dict incr counts flops }
        ICG* { dict incr counts clock_gates }
        BUF* - INV* { dict incr counts buffers }
    }
}
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
section "cells" [list puts "$counts, SLVT [format %.1f $slvt_share]% of the standard cells"]
section "area" {report_design_area}
