# Routed wire length per layer and cut count per via layer of every signal net in a routed database
# (CHECK_INPUT), one net a line, into WIRE_LENGTHS
source [file join [file dirname [info script]] read_design.tcl]

set tech [ord::get_db_tech]
set routing_layers {}
set cut_layers {}
foreach layer [$tech getLayers] {
    switch [$layer getType] {
        ROUTING { lappend routing_layers [$layer getName] }
        CUT { lappend cut_layers [$layer getName] }
    }
}

# cut layer and number of cuts of each via, by name
proc via_cuts {via} {
    global via_table
    set name [$via getName]
    if {![info exists via_table($name)]} {
        set layer ""
        set cuts 0
        foreach box [$via getBoxes] {
            set box_layer [$box getTechLayer]
            if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} {
                set layer [$box_layer getName]
                incr cuts
            }
        }
        set via_table($name) [list $layer $cuts]
    }
    return $via_table($name)
}

set out [open $::env(WIRE_LENGTHS) w]
puts $out [join [concat net type loads $routing_layers [lmap cut $cut_layers {set cut}] \
    [lmap cut $cut_layers {string cat $cut _cuts}]] "\t"]

set decoder [odb::dbWireDecoder]
set unrouted 0
set unread 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    array unset length
    array unset vias
    array unset cuts
    foreach layer $routing_layers { set length($layer) 0 }
    foreach layer $cut_layers { set vias($layer) 0; set cuts($layer) 0 }

    # Length runs between successive points of one path, on the layer that the decoder holds at the
    # second point, so a via between them changes the layer first.
    $decoder begin $wire
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {[llength $previous] == 2} {
                set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                set layer [[$decoder getLayer] getName]
                if {[info exists length($layer)]} {
                    incr length($layer) $step
                } else {
                    incr unread
                }
            }
            set previous [lrange $point 0 1]
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            if {$op == $odb::dbWireDecoder_VIA} {
                lassign [via_cuts [$decoder getVia]] layer count
            } else {
                lassign [via_cuts [$decoder getTechVia]] layer count
            }
            if {$layer eq ""} {
                incr unread
            } else {
                incr vias($layer)
                incr cuts($layer) $count
            }
        }
    }

    set row [list [$net getName] [$net getSigType] $loads]
    foreach layer $routing_layers { lappend row [format %.4f [expr {$length($layer) / double($dbu)}]] }
    foreach layer $cut_layers { lappend row $vias($layer) }
    foreach layer $cut_layers { lappend row $cuts($layer) }
    puts $out [join $row "\t"]
}
close $out

puts "signal nets without wires: $unrouted"
if {$unread > 0} {
    error "$unread wire steps or vias on a layer that the table has no column for"
}
