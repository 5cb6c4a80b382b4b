# Load slews of one net (PROBE_NET) and the slew misses of a database (FLOW_INPUT) at the slow corner,
# estimated with the fitted wire values and with the platform's, or read from an extracted SPEF
set ::clock_tree_built 1
source [file join [file dirname [info script]] ../flow/scripts/load.tcl]

# ESTIMATE: global_routing (default), placement, or extracted (EXTRACTED_SPEF)
set estimate global_routing
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ne ""} {
    set estimate $::env(ESTIMATE)
}

# REROUTE=1 routes the database again as grt.tcl does, since the routes that the router rebuilds
# from the stored guides are not those that the stage held in memory.
if {[info exists ::env(REROUTE)] && $::env(REROUTE) eq "1"} {
    set_global_routing_layer_adjustment M2 0.6
    set_global_routing_layer_adjustment M3 0.5
    set_global_routing_layer_adjustment M4-M7 0.15
    pin_access
    global_route -congestion_iterations 30
}

# Misses against the Liberty limit or a tighter target on the whole design, by pin and by net
proc slew_misses {} {
    tee -quiet -variable report {report_check_types -max_slew -violators}
    set pins {}
    set nets {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
            dict set pins $name 1
            dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
        }
    }
    return [list [dict size $pins] [dict size $nets]]
}

proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc report_values {label} {
    set probe $::env(PROBE_NET)
    set worst {0 none}
    foreach pin [get_pins -of_objects [get_nets $probe]] {
        if {[get_property $pin direction] ne "input"} {
            set driver $pin
        } elseif {[pin_slew $pin] > [lindex $worst 0]} {
            set worst [list [pin_slew $pin] [get_full_name $pin]]
        }
    }
    set cell [get_cells -of_objects $driver]
    puts [format "%s: %s driven by %s (%s, %.1f ps at its input), worst load slew %.1f ps at %s" $label $probe \
        [get_full_name $driver] [get_property $cell ref_name] [pin_slew [get_pins [get_full_name $cell]/A]] {*}$worst]

    # The limit is the cells' max_transition, so set_max_transition on the design moves every pin alike.
    set_max_transition 320.0 [current_design]
    puts [format "%s: over the 320 ps limit: %d pins on %d nets" $label {*}[slew_misses]]
    set_max_transition 256.0 [current_design]
    puts [format "%s: over the repair target of 256 ps (slew margin 20%%): %d pins on %d nets" $label {*}[slew_misses]]
    set_max_transition 320.0 [current_design]

    # worst load slew of every net with more than 24 loads
    if {[info exists ::env(SLEW_TABLE)] && $::env(SLEW_TABLE) ne ""} {
        set table [open $::env(SLEW_TABLE).$label w]
        foreach net [$::block getNets] {
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 25} {
                continue
            }
            set worst 0.0
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                    set worst [expr {max($worst, [pin_slew [get_pins [$iterm getName]]])}]
                }
            }
            puts $table [format "%s\t%d\t%.1f" [$net getName] $loads $worst]
        }
        close $table
    }
}

if {$estimate eq "extracted"} {
    read_spef $::env(EXTRACTED_SPEF)
    report_values extracted
    return
}

# the fitted values first, then the platform's
foreach values {fitted platform} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$values eq "fitted"} {
        source [file join [file dirname [info script]] ../flow/scripts/wire_rc.tcl]
    }
    set_wire_rc -clock -layer M5
    if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
        estimate_parasitics -$estimate -spef_file $::env(ESTIMATE_SPEF).$values
    } else {
        estimate_parasitics -$estimate
    }
    report_values $values
}
