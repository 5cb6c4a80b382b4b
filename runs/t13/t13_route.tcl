# Trial t13: the issue's incremental detailed route of the ECO's database. Every wire that the eco1
# stage kept stays; the nets listed in T13_OPEN (one name a line) lose their wires too before the
# router runs ('signoff help closing': destroy the wires of the nets that stopped the router with
# DRT-1231, and run it again).
set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] measure.tcl]
set report $::env(FLOW_DIR)/report.txt
file delete $report
set eco_input $::env(FLOW_INPUT)
if {![grt::have_routes]} {
    error "the database holds no global route"
}
set unrouted 0
set opened 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {[info exists ::env(T13_OPEN)] && [file exists $::env(T13_OPEN)]} {
    set channel [open $::env(T13_OPEN)]
    foreach name [split [string trim [read $channel]] \n] {
        set name [string trim $name]
        if {$name eq ""} { continue }
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no net $name" }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr opened
        }
    }
    close $channel
}
tee -append -file $report [list puts "nets without wires from the eco1 stage: $unrouted; opened here: $opened"]
# T13_NO_NDR: the tree's non-default rules come off for the route and go back before the save
set ndr_nets {}
if {[info exists ::env(T13_NO_NDR)] && $::env(T13_NO_NDR)} {
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            # a copy of the wire, owned by no net, to put back where the router leaves the geometry as it was
            set saved NULL
            if {[$net getWire] ne "NULL"} {
                set saved [odb::dbWire_create $block]
                $saved append [$net getWire]
            }
            lappend ndr_nets [list $net $rule $saved]
            $net setNonDefaultRule NULL
        }
    }
}
tee -append -file $report [list puts "non-default rules taken off for the route: [llength $ndr_nets]"]
set drc_report $::env(FLOW_DIR)/drc.rpt
if {[llength $ndr_nets] > 0} {
    write_def $::env(FLOW_DIR)/before.def
}
set end_iter [expr {[info exists ::env(T13_END_ITER)] ? $::env(T13_END_ITER) : 20}]
tee -variable route_log [list detailed_route -output_drc $drc_report -drc_report_iter_step 1 \
    -droute_end_iter $end_iter -verbose 1]
set passes [regexp -all -inline -line {Number of violations = \d+} $route_log]
tee -append -file $report [list puts "router markers by pass: [lmap pass $passes {lindex $pass end}]"]
write_def $::env(FLOW_DIR)/routed.def
for {set round 0} {$round < 5 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
}
set antennas [check_antennas -report_file $::env(FLOW_DIR)/antennas.rpt]
set markers 0
if {[file exists $drc_report]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
tee -append -file $report [list puts "detailed route: $markers router markers, $antennas antenna violations, routed [design_is_routed]"]
# The router writes every wire of a net without its rule as a default-rule (TAPER) wire. Where a tree
# net's geometry is as before (DEF text equal, both written with the rules off), its saved wire goes
# back, so that the net keeps its rule on every segment; a net that the router moved keeps the new wire.
set restored 0
if {[llength $ndr_nets] > 0} {
    write_def $::env(FLOW_DIR)/after.def
    set equal [exec python3 /var/cache/uwb_acq/t13/def_equal.py $::env(FLOW_DIR)/before.def $::env(FLOW_DIR)/after.def \
        {*}[lmap triple $ndr_nets {[lindex $triple 0] getName}]]
}
set index 0
foreach triple $ndr_nets {
    lassign $triple net rule saved
    if {$saved ne "NULL" && $index in $equal} {
        odb::dbWire_destroy [$net getWire]
        $saved attach $net
        incr restored
    } elseif {$saved ne "NULL"} {
        odb::dbWire_destroy $saved
    }
    $net setNonDefaultRule $rule
    incr index
}
tee -append -file $report [list puts "tree nets given back their saved wires: $restored of [llength $ndr_nets]"]
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
set violations [check_placement -verbose]
global_connect
check_supplies
save_stage
write_def $::env(FLOW_DIR)/filled.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_DIR)/5_route.spef
}
report_stage "after the ECO's incremental route, extracted"
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $report {report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
