# Large nets that the routed estimate reads above split_slew get a buffer for each group of loads
#
# The estimate follows the global route, which does not show how detailed routing winds a large
# net through a crowded area: in run r3 a 93-load net read 186 ps here and 357 ps once routed,
# while most large nets came out within a few percent. So a large net is split well before the
# slew limit, into compact groups that each get their own buffer.

source [file join [file dirname [info script]] groups.tcl]

set split 0
foreach db_net [$block getNets] {
    if {[$db_net getSigType] ne "SIGNAL"} {
        continue
    }
    set count 0
    foreach iterm [$db_net getITerms] {
        incr count [$iterm isInputSignal]
    }
    if {$count <= $split_fanout} {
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

    set groups [balanced_groups [net_sinks $net] $split_group]
    buffer_groups $net $groups $split_buffer split
    puts [format "split %s: %d loads at up to %.1f ps into %d groups" [$db_net getName] $count $worst [llength $groups]]
    incr split
}
puts "split $split nets"
