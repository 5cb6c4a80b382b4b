# Last setup, hold, slew and capacitance misses of the routed block, mended on the routed database
set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] measure.tcl]
source [file join [file dirname [info script]] clock_tools.tcl]
file delete $::env(FLOW_DIR)/report.txt

# parasitics that the route stage extracted from this database
set spef [file join [file dirname $::env(FLOW_INPUT)] 5_route.spef]
foreach corner $corners {
    read_spef -corner $corner $spef
}

proc misses {} {
    return [dict create \
        setup [sta::endpoint_violation_count max] \
        hold [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
}

set before [misses]
report_stage "routed, before the ECO"
tee -append -file $::env(FLOW_DIR)/report.txt [list puts "misses: $before"]

if {[tcl::mathop::+ {*}[dict values $before]] == 0} {
    # Nothing fails, so the routed database goes on unchanged, with its router patches intact.
    tee -append -file $::env(FLOW_DIR)/report.txt {puts "nothing to mend"}
    file copy -force $::env(FLOW_INPUT) $::env(FLOW_OUTPUT)
    exit
}

# Only new and resized cells may move, so everything placed is noted before the edits.
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# The resizer leaves clock nets alone, so a gate that drives a macro's clock pin directly gets its buffer here.
set macro_buffers [buffer_macro_clocks BUFx12_ASAP7_75t_L]
repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

# Hold repair can leave a few endpoints behind (RSZ-0064). Each gets a buffer of its own in front of
# its pin, and another in the next round while it still fails.
set hold_buffers 0
for {set round 0} {$round < 3} {incr round} {
    set report $::env(FLOW_DIR)/hold_left.txt
    report_checks -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1 -format end > $report
    set pins [regexp -all -inline -line {^(\S+/\S+)\s.*\(VIOLATED\)$} [exec cat $report]]
    set pins [lmap {line pin} $pins {set pin}]
    if {[llength $pins] == 0} {
        break
    }
    foreach pin $pins {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
            -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
        incr hold_buffers
    }
}
tee -append -file $::env(FLOW_DIR)/report.txt [list puts "$macro_buffers macro clock buffers, $hold_buffers hold buffers by hand"]

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $placed $name] 2]
    }
}

# Nets on a new, resized or moved cell lose their wires and are routed again.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
tee -append -file $::env(FLOW_DIR)/report.txt [list puts "[llength $changed] new or resized cells, $rerouted nets rerouted"]
global_route -end_incremental

detailed_route -output_drc $::env(FLOW_DIR)/drc.rpt -droute_end_iter 20 -verbose 1
if {![design_is_routed]} {
    error "some nets are not routed"
}
filler_placement $::env(FILL_CELLS)
set violations [check_placement -verbose]
if {$violations > 0} {
    error "$violations placement violations"
}
global_connect
save_stage

# Extraction drops the router's patches from the database in memory, so it comes after the save.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/5_eco.spef
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_DIR)/5_eco.spef
}
report_stage "after the ECO"
tee -append -file $::env(FLOW_DIR)/report.txt [list puts "misses: [misses]"]
