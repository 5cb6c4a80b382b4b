# Cell, net, scan and placement edits of a functional ECO on a routed database
# Release 1.1's eco1.tcl holds its own copies of these procedures, since its built stages hash that file.

proc note {text} {
    puts $text
    set channel [open $::report a]
    puts $channel $text
    close $channel
}

# Names in the database escape the brackets of some buses; the netlists don't.
proc index_names {} {
    set ::instance_named {}
    set ::net_named {}
    foreach inst [$::block getInsts] {
        dict set ::instance_named [string map {\\ ""} [$inst getName]] $inst
    }
    foreach net [$::block getNets] {
        dict set ::net_named [string map {\\ ""} [$net getName]] $net
    }
}

proc find_instance {name} {
    if {![dict exists $::instance_named $name]} {
        error "no instance $name in the database"
    }
    return [dict get $::instance_named $name]
}

proc find_net {name} {
    if {![dict exists $::net_named $name]} {
        error "no net $name in the database"
    }
    return [dict get $::net_named $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc slack_table {names title} {
    set rows {}
    foreach name $names {
        set pin [sta::find_pin "[[find_instance $name] getName]/D"]
        lappend rows [format "%-60s %8.1f %8.1f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    note "\n$title (ps, D pin: setup at SS, hold at FF)\n[join $rows \n]"
}

# Every net whose pins change is noted, so that its wires can be taken out.
set touched {}
set new_cells {}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[[$inst getMaster] getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# A new cell or net takes the database's form of a netlist name, with its brackets escaped as those
# of the start are; with plain brackets, sign-off's extraction and power read found no parasitics for
# the nets of the two retire_id flops (run r14, first routed result).
proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc new_net {name} {
    if {[dict exists $::net_named $name]} {
        return [dict get $::net_named $name]
    }
    set net [odb::dbNet_create $::block [escaped $name]]
    if {$net eq "NULL"} {
        error "net $name could not be made"
    }
    dict set ::net_named $name $net
    return $net
}

proc new_cell {master name} {
    set master_object [[ord::get_db] findMaster $master]
    if {$master_object eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $::block $master_object [escaped $name]]
    if {$inst eq "NULL"} {
        error "cell $name could not be made"
    }
    dict set ::instance_named $name $inst
    lappend ::new_cells $inst
    return $inst
}

# a gate with its output on a new net of its own name
proc new_gate {master name inputs} {
    set gate [new_cell $master $name]
    foreach {pin net} $inputs {
        connect $gate $pin $net
    }
    connect $gate Y [new_net ${name}_Y]
    return $gate
}

proc cone_net {spec} {
    lassign $spec kind name pin
    switch -- $kind {
        old_net { return [find_net $name] }
        old_pin - new_register { return [pin_net [find_instance $name] $pin] }
        new_net { return [new_net $name] }
        default { error "unknown net kind $kind" }
    }
}

# New registers, each a scan flop like its twin, on the twin's clock net and scan enable, and the cells of
# their input cones. Output nets come first, so that every copied cell's inputs exist before they are
# connected.
proc add_registers {registers cone_cells} {
    foreach register $registers {
        lassign $register name twin_name
        set twin [find_instance $twin_name]
        set flop [new_cell [[$twin getMaster] getName] $name]
        connect $flop CLK [pin_net $twin CLK]
        connect $flop SE [pin_net $twin SE]
        connect $flop QN [new_net "${name}_QN"]
    }
    foreach cell $cone_cells {
        lassign $cell name master pins
        set inst [new_cell $master $name]
        foreach {pin spec} $pins {
            if {[lindex $spec 0] eq "new_net"} {
                connect $inst $pin [cone_net $spec]
            }
        }
    }
    foreach cell $cone_cells {
        lassign $cell name master pins
        foreach {pin spec} $pins {
            if {[lindex $spec 0] ne "new_net"} {
                connect [find_instance $name] $pin [cone_net $spec]
            }
        }
    }
    foreach register $registers {
        connect [find_instance [lindex $register 0]] D [cone_net [lindex $register 2]]
    }
}

# scan: a net that leads only to scan inputs, directly or through shift-path buffers
proc feeds_chain_only {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "SI"
            && !([string match BUF* [[$inst getMaster] getName]] && [feeds_chain_only [pin_net $inst Y]])} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

# loads of a flop's QN that lead to the next scan input
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"
            || ([string match BUF* [[$inst getMaster] getName]] && [feeds_chain_only [pin_net $inst Y]])} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Each new flop follows its twin in the chain, so that the twin's successor now shifts from it. The pins
# that now shift from a new flop are returned.
proc stitch_after_twins {registers} {
    set shift_pins {}
    foreach register $registers {
        lassign $register name twin_name
        set twin_qn [pin_net [find_instance $twin_name] QN]
        set flop [find_instance $name]
        set next [scan_loads $twin_qn]
        set ends [llength [$twin_qn getBTerms]]
        if {[llength $next] + $ends != 1} {
            error "$twin_name leads its chain to [llength $next] scan inputs and $ends ports"
        }
        connect $flop SI $twin_qn
        if {[llength $next] == 1} {
            set iterm [lindex $next 0]
            connect [$iterm getInst] [[$iterm getMTerm] getName] [pin_net $flop QN]
            lappend shift_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        } else {
            set bterm [lindex [$twin_qn getBTerms] 0]
            dict set ::touched [$twin_qn getName] 1
            $bterm disconnect
            $bterm connect [pin_net $flop QN]
        }
    }
    return $shift_pins
}

# Placement. The routed database has a filler on every free site, so a new cell takes out exactly the
# fillers under it, at the nearest run of fillers wide enough; every other cell stays where it is.
proc index_fillers {} {
    set ::rows {}
    foreach row [$::block getRows] {
        lassign [$row getOrigin] x y
        dict set ::rows $y [list [$row getOrient] [[$row getSite] getWidth]]
    }
    set fillers_by_row {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
            lassign [$inst getLocation] x y
            dict lappend fillers_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
        }
    }
    set ::spans {}
    dict for {y fillers} $fillers_by_row {
        set runs {}
        foreach filler [lsort -integer -index 0 $fillers] {
            lassign $filler x0 x1 inst
            if {[llength $runs] > 0 && [lindex $runs end 1] == $x0} {
                lset runs end 1 $x1
                lset runs end 2 end+1 $inst
            } else {
                lappend runs [list $x0 $x1 [list $inst]]
            }
        }
        dict set ::spans $y $runs
    }
    set ::row_ys [dict keys $::spans]
    set ::fillers_removed 0
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_new {inst target} {
    lassign $target tx ty
    set width [[$inst getMaster] getWidth]
    set best_cost ""
    set by_distance [lsort -real -index 0 [lmap y $::row_ys {list [expr {abs($y - $ty)}] $y}]]
    foreach y [lmap pair $by_distance {lindex $pair 1}] {
        if {$best_cost ne "" && abs($y - $ty) >= $best_cost} {
            break
        }
        set site [lindex [dict get $::rows $y] 1]
        set index 0
        foreach run [dict get $::spans $y] {
            lassign $run x0 x1
            if {$x1 - $x0 >= $width} {
                # A free site on each side keeps the new cell's pins reachable; a tight fit costs 2 um.
                set low $x0
                set high [expr {$x1 - $width}]
                set penalty 0
                if {$x1 - $x0 >= $width + 2 * $site} {
                    incr low $site
                    incr high -$site
                } else {
                    set penalty [expr {2 * $::dbu}]
                }
                set x [expr {$x0 + round(($tx - $width / 2.0 - $x0) / double($site)) * $site}]
                set x [expr {min(max($x, $low), $high)}]
                set cost [expr {abs($x + $width / 2.0 - $tx) + abs($y - $ty) + $penalty}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $y $index $x]
                }
            }
            incr index
        }
    }
    if {$best_cost eq ""} {
        error "no room for [$inst getName]"
    }
    lassign $best y index x
    set runs [dict get $::spans $y]
    lassign [lindex $runs $index] x0 x1 fillers
    set left {}
    set right {}
    foreach filler $fillers {
        lassign [$filler getLocation] fx
        set fx1 [expr {$fx + [[$filler getMaster] getWidth]}]
        if {$fx1 <= $x} {
            lappend left $filler
        } elseif {$fx >= $x + $width} {
            lappend right $filler
        } else {
            odb::dbInst_destroy $filler
            incr ::fillers_removed
        }
    }
    set pieces {}
    if {$x > $x0} {
        lappend pieces [list $x0 $x $left]
    }
    if {$x1 > $x + $width} {
        lappend pieces [list [expr {$x + $width}] $x1 $right]
    }
    dict set ::spans $y [lreplace $runs $index $index {*}$pieces]
    $inst setOrient [lindex [dict get $::rows $y] 0]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Buffer trees. A net whose loads include buffers of the start carries the same signal on every net of
# its tree, so a new cell may read the tree at any of them. The root is found by climbing through the
# buffers that drive the net.
proc tree_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || $inst in $::new_cells} {
            return $net
        }
        set net [pin_net $inst A]
    }
}

proc buffer_tree {net} {
    set tree [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set next {}
        foreach member $queue {
            foreach iterm [$member getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || $inst in $::new_cells
                    || ![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && $out ni $tree} {
                    lappend tree $out
                    lappend next $out
                }
            }
        }
        set queue $next
    }
    return $tree
}

# The tree of a new cell's input net, when that tree holds at least three nets (a buffered high-fanout
# net such as the synchronized reset); otherwise an empty list.
proc input_tree {iterm} {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return {}
    }
    set tree [buffer_tree [tree_root $net]]
    return [expr {[llength $tree] >= 3 ? $tree : {}}]
}

# nets that pull a new cell while it is placed: each signal net of the cell but a buffer tree's, which
# the cell reads at its nearest member once placed (tap_trees)
proc pulling_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [input_tree $iterm]] > 0} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

# New flops go beside their twins. The other new cells get targets from a quadratic (clique) model
# solved by repeated averaging: each pin of each pulling net draws the cell with a weight of 1/(n - 1)
# for a net of n pins, placed cells at their centers and new cells at their current targets. A high-
# fanout net therefore pulls little, and a buffer tree not at all. Each cell then goes to the free
# site nearest its target.
proc place_new_cells {registers} {
    foreach register $registers {
        place_new [find_instance [lindex $register 0]] [center [find_instance [lindex $register 1]]]
    }
    set movable {}
    set anchors {}
    foreach inst $::new_cells {
        if {[$inst isPlaced]} {
            lappend anchors [center $inst]
        } else {
            lappend movable $inst
        }
    }
    set start [mean_point $anchors]
    set targets {}
    set nets {}
    foreach inst $movable {
        dict set targets $inst $start
        dict set nets $inst [pulling_nets $inst]
    }
    for {set round 0} {$round < 200} {incr round} {
        foreach inst $movable {
            set sum_x 0.0
            set sum_y 0.0
            set sum_w 0.0
            foreach net [dict get $nets $inst] {
                set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
                if {$pins < 2} {
                    continue
                }
                set weight [expr {1.0 / ($pins - 1)}]
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} {
                        continue
                    }
                    if {[dict exists $targets $cell]} {
                        lassign [dict get $targets $cell] x y
                    } elseif {[$cell isPlaced]} {
                        lassign [center $cell] x y
                    } else {
                        continue
                    }
                    set sum_x [expr {$sum_x + $weight * $x}]
                    set sum_y [expr {$sum_y + $weight * $y}]
                    set sum_w [expr {$sum_w + $weight}]
                }
            }
            if {$sum_w == 0} {
                error "new cell [$inst getName] has no neighbour to place it by"
            }
            dict set targets $inst [list [expr {$sum_x / $sum_w}] [expr {$sum_y / $sum_w}]]
        }
    }
    foreach inst $movable {
        place_new $inst [dict get $targets $inst]
    }
}

# Each input of a new cell on a buffer tree moves to the member net with a pin nearest the cell. The
# number of inputs moved is returned.
proc tap_trees {} {
    set moved 0
    foreach inst $::new_cells {
        lassign [center $inst] cx cy
        foreach iterm [$inst getITerms] {
            set tree [input_tree $iterm]
            if {[llength $tree] == 0} {
                continue
            }
            set best ""
            foreach member $tree {
                foreach other [$member getITerms] {
                    if {[$other getInst] in $::new_cells} {
                        continue
                    }
                    lassign [center [$other getInst]] x y
                    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set nearest $member
                    }
                }
            }
            if {$best ne "" && $nearest ne [$iterm getNet]} {
                connect $inst [[$iterm getMTerm] getName] $nearest
                incr moved
            }
        }
    }
    return $moved
}

# signal nets of the new cells that span more than the given length (um), as {name length} pairs
proc long_new_nets {limit} {
    set long {}
    foreach inst $::new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set box [$net getTermBBox]
            set length [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($::dbu)}]
            if {$length > $limit} {
                dict set long [$net getName] [format %.1f $length]
            }
        }
    }
    return $long
}

# Nets whose pins changed lose their wires and are routed again globally; the route stage routes them
# in detail. The list of their names is returned.
proc reroute_touched {} {
    set rerouted {}
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
    global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/congestion.rpt
    return [lsort $rerouted]
}
