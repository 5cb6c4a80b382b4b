# Global-route estimate of one net's load slews and of the slew misses, with the flow's wire values
# or with the platform's (WIRE_RC platform), on a global-route database (FLOW_INPUT), at the slow corner
set ::clock_tree_built 1
source [file join [file dirname [info script]] ../flow/scripts/load.tcl]

set values fitted
if {[info exists ::env(WIRE_RC)] && $::env(WIRE_RC) eq "platform"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set values platform
}
# ESTIMATE placement takes the Steiner-tree estimate instead, as the placement stage does.
set estimate global_routing
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ne ""} {
    set estimate $::env(ESTIMATE)
}
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
    estimate_parasitics -$estimate -spef_file $::env(ESTIMATE_SPEF)
} else {
    estimate_parasitics -$estimate
}
set values "$values values, $estimate estimate"

# worst load slew of the probed net
set probe $::env(PROBE_NET)
set worst {0 none}
foreach pin [get_pins -of_objects [get_nets $probe]] {
    if {[get_property $pin direction] ne "input"} {
        set driver [get_full_name $pin]
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
    }
}
puts [format "%s: %s driven by %s, worst load slew %.1f ps at %s" $values $probe $driver {*}$worst]

# Misses against the Liberty limit, then against the target of repair_design -slew_margin 20 at global route.
# The limit comes from the cells' max_transition, so set_max_transition on the design tightens every pin alike.
proc slew_misses {} {
    tee -variable report {report_check_types -max_slew -violators}
    set pins {}
    set nets {}
    set limits {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+([-\d.]+)\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name limit]} {
            dict set pins $name 1
            dict set limits $limit 1
            dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
        }
    }
    return [list [dict size $pins] [dict size $nets] [lsort -real [dict keys $limits]]]
}

puts [format "%s: against the Liberty limit: %d pins on %d nets over (limits %s)" $values {*}[slew_misses]]
set target 256.0
set_max_transition $target [current_design]
puts [format "%s: against the repair target %.1f ps: %d pins on %d nets over (limits %s)" $values $target {*}[slew_misses]]
