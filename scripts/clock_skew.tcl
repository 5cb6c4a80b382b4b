# Clock skew over every register and macro clock pin at one corner (SKEW_CORNER slow or fast)
source [file join [file dirname [info script]] read_design.tcl]
source $::env(CHECK_TARGETS)

set corner $::env(SKEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}

# SKEW_CLOCKS=ideal only tries the script on a database without a tree.
set clocks propagated
if {[info exists ::env(SKEW_CLOCKS)] && $::env(SKEW_CLOCKS) ne ""} {
    set clocks $::env(SKEW_CLOCKS)
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $::env(SKEW_SDC)

# parasitics: from SKEW_SPEF, extracted on a routed database, else estimated as the flow estimates them
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
    read_spef $::env(SKEW_SPEF)
    set parasitics "from $::env(SKEW_SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set parasitics extracted
} else {
    source $::env(SET_RC_TCL)
    # the tree runs on M5, whose resistance is far below the platform's clock estimate
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Skew is the latest less the earliest arrival of the rising clock over all sinks, in one analysis
# (the late one) at one corner, as the tree builder and sign-off count it. The spread from the
# earliest early to the latest late arrival, which adds the 5% derates of the constraints, is
# printed beside it for information; signoff's slack checks carry that margin.
# With ideal clocks every sink sees the same ideal latency, so only a missing clock can fail there.
set sinks [all_registers -clock_pins]
set earliest ""
set earliest_early ""
set latest ""
set unclocked {}
set macros 0
foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    if {$clocks eq "ideal"} {
        set late 0.0
        set early 0.0
    }
    if {$earliest eq "" || $late < [lindex $earliest 0]} {
        set earliest [list $late [get_full_name $pin]]
    }
    if {$earliest_early eq "" || $early < $earliest_early} {
        set earliest_early $early
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
    }
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
        incr macros
    }
}

puts "$input, $corner corner, $clocks clocks, parasitics $parasitics"
puts "[llength $sinks] sinks ($macros macros), [llength $unclocked] without a clock arrival"
if {[llength $unclocked] > 0 || $earliest eq ""} {
    puts "no clock at: [lrange $unclocked 0 9]"
    puts "FIGURE clock_skew_${corner}_ps unknown"
    puts "FAIL clock skew at $corner: [llength $unclocked] sinks unclocked"
    exit 1
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "earliest arrival %.1f ps at %s" {*}$earliest]
puts [format "latest arrival %.1f ps at %s" {*}$latest]
puts [format "earliest early to latest late arrival, with the derates: %.1f ps (information)" [expr {[lindex $latest 0] - $earliest_early}]]
puts [format "FIGURE clock_skew_%s_ps %.1f" $corner $skew]
if {$skew > $skew_max} {
    puts [format "FAIL clock skew at %s %.1f ps, at most %.1f ps" $corner $skew $skew_max]
    exit 1
}
puts [format "PASS clock skew at %s %.1f ps, at most %.1f ps" $corner $skew $skew_max]
