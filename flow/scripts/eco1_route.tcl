# Release 1.1 ECO: detailed route of the nets that the ECO stage opened, fill and extraction
set report $::env(FLOW_DIR)/report.txt
file delete $report

# The router reroutes the whole die when it runs on a routed block: on the ECO's database it took 34 GB
# at a fifth of its first pass. So the open nets are routed in a scratch session from a DEF in which
# every other net is held as special wires, and their entries in the ECO's DEF are then replaced.
set here [file dirname [info script]]
set eco_input $::env(FLOW_INPUT)
set time [list /usr/bin/time -f "%e s, %M kB"]
set python [list openroad -python -no_init -no_splash -exit $here/eco1_wires.py]
set scratch [list openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit $here/eco1_scratch.tcl]

proc step {name command} {
    set start [clock seconds]
    set log $::env(FLOW_DIR)/$name.log
    if {[catch {exec {*}$command > $log 2>@1} message]} {
        error "$name failed, see $log"
    }
    set usage [lindex [split [string trim [exec tail -n 1 $log]] \n] end]
    set line "$name: $usage"
    puts $line
    exec echo $line >> $::report
}

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

# One round. Markers that stay go to sign-off's routing and DRC checks, which judge the spliced wires
# themselves. Opening the nets near each marker and routing again made things worse on both trial
# databases (runs/eco1_trials.rst).
set listed [file join [file dirname $eco_input] nets.txt]
set dir $::env(FLOW_DIR)/round_1
file mkdir $dir
step hold [list env ECO1_WIRES=hold ECO1_NETS=$listed FLOW_INPUT=$eco_input ECO1_DEF=$dir/held.def \
    ECO1_OPEN_NETS=$dir/open_nets.txt {*}$time {*}$python]
step route [list env ECO1_SCRATCH=route ECO1_DEF=$dir/held.def ECO1_DRC_REPORT=$dir/drc.rpt \
    ECO1_ROUTED_DEF=$dir/routed.def FLOW_DIR=$dir {*}$time {*}$scratch]
exec grep -h "^held" $::env(FLOW_DIR)/hold.log >> $report
set markers 0
if {[file exists $dir/drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $dir/drc.rpt]]
}
tee -append -file $report [list puts "scratch route: $markers router markers (see $dir/drc.rpt)"]

# splice
set main_def $::env(FLOW_DIR)/eco.def
set spliced_def $::env(FLOW_DIR)/spliced.def
set spliced $::env(FLOW_DIR)/spliced.odb
step write_def [list env ECO1_SCRATCH=write FLOW_INPUT=$eco_input ECO1_DEF=$main_def {*}$time {*}$scratch]
step splice [list env ECO1_WIRES=splice ECO1_NETS=$dir/open_nets.txt ECO1_MAIN_DEF=$main_def \
    ECO1_ROUTED_DEF=$dir/routed.def ECO1_DEF=$spliced_def {*}$time {*}$python]
step read_def [list env ECO1_SCRATCH=read ECO1_DEF=$spliced_def FLOW_OUTPUT=$spliced {*}$time {*}$scratch]
exec grep -h "^wires" $::env(FLOW_DIR)/splice.log >> $report
set drc_report $dir/drc.rpt

set ::clock_tree_built 1
set corners {slow fast}
set ::env(FLOW_INPUT) $spliced
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] measure.tcl]

if {[check_antennas -report_file $::env(FLOW_DIR)/antennas.rpt] > 0} {
    error "antenna violations after the ECO's route"
}

# fill again, under a prefix of its own
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations > 0} {
    error "$violations placement violations"
}
# A database read from DEF has no global connection rules, so the power grid stage's are given again for
# the ECO's cells and the new fillers.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies
save_stage

# Extraction drops the router's patches from the database in memory, so it comes after the save.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/7_2_eco1_route.spef
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_DIR)/7_2_eco1_route.spef
}
report_stage "after the ECO's route, extracted"
set rows {}
set channel [open [file join [file dirname $eco_input] pins.txt]]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line name pin_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    lappend rows [format "%-60s %-3s %8.1f %8.1f" [string map {\\ ""} $name] $pin_name \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $channel
tee -append -file $report [list puts "\nslack after the ECO (ps, setup and hold, worst of SS and FF)\n[join $rows \n]"]
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $report {report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
