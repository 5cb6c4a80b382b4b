# Large nets that the routed estimate reads above split_slew get a buffer for each group of loads
#
# The estimate follows the global route, which does not show how detailed routing winds a large
# net through a crowded area: in run r3 a 93-load net read 186 ps here and 357 ps once routed,
# while most large nets came out within a few percent. So a large net is split well before the
# slew limit, into compact groups that each get their own buffer.

source [file join [file dirname [info script]] groups.tcl]
source [file join [file dirname [info script]] clock_tools.tcl]

# The buffers are made in the database: the resizer's insert_buffer legalizes each new cell at
# once, and after global route that crashed in the detailed placer (pointOffMacro).
set split 0
set buffers 0
foreach db_net [$block getNets] {
    if {[$db_net getSigType] ne "SIGNAL"} {
        continue
    }
    set sinks {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] <= $split_fanout} {
        continue
    }

    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} {
        error "net [$db_net getName] not found in the timer"
    }
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $split_slew} {
        continue
    }

    set groups [balanced_groups $sinks $split_group]
    foreach group $groups {
        set x [expr "round(([join [lmap sink $group {lindex $sink 1}] +]) / [llength $group])"]
        set y [expr "round(([join [lmap sink $group {lindex $sink 2}] +]) / [llength $group])"]
        while {[$block findInst split_$buffers] ne "NULL"} {
            incr buffers
        }
        set buffer [insert_clock_buffer [lmap sink $group {lindex $sink 0}] $split_buffer split_$buffers $x $y]
        [[$buffer findITerm Y] getNet] setSigType SIGNAL
        incr buffers
    }
    puts [format "split %s: %d loads at up to %.1f ps into %d groups" [$db_net getName] [llength $sinks] $worst [llength $groups]]
    incr split
}
puts "split $split nets with $buffers buffers"

# The new nets have no route, and the estimate refuses a repair until they are placed and routed.
if {$split > 0} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
