# Large nets split into compact groups with a buffer each, before global route
#
# The estimate does not show how detailed routing winds a large net through a crowded area: in
# run r3 a 93-load net read 140 ps on the placement estimate and 357 ps once routed, while most
# large nets came out close. So a large net is split before global route, well below the limit,
# into compact groups that each get their own buffer. After global route the split
# cannot be made: insert_buffer crashed in the detailed placer there, and buffers made in the
# database crashed the router's incremental update (runs r4 and r5).

source [file join [file dirname [info script]] groups.tcl]

# split_slew is set for the estimate after global route, which read r3's net at 186 ps where the
# placement estimate read 140 ps, so it is scaled by that ratio here.
set placement_split_slew [expr {$split_slew * 140.0 / 186.0}]

estimate_parasitics -placement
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
    if {$worst <= $placement_split_slew} {
        continue
    }

    set groups [balanced_groups [net_sinks $net] $split_group]
    buffer_groups $net $groups $split_buffer split
    puts [format "split %s: %d loads at up to %.1f ps into %d groups" [$db_net getName] $count $worst [llength $groups]]
    incr split
}
puts "split $split nets"
detailed_placement
