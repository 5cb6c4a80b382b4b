# Release 1.1 ECO: the strongest-cell decision patched into release 1.0's routed database
set project [file normalize [file join [file dirname [info script]] ../..]]
set report $::env(FLOW_DIR)/report.txt
file delete $report

# start against release 1.0.1's placement
set digest_log [exec env DIGEST_INPUT=$::env(FLOW_INPUT) DIGEST_LIST=$::env(FLOW_DIR)/start_placement.txt \
    openroad -no_init -no_splash -exit $project/scripts/placement_digest.tcl 2>@1]
if {![regexp {placement digest (\S+) \((\d+) instances} $digest_log -> start_digest start_instances]} {
    error "no placement digest of $::env(FLOW_INPUT)"
}
set channel [open $::env(ECO1_START_DIGEST)]
set released_digest [string trim [read $channel]]
close $channel
set matches [expr {$start_digest eq $released_digest ? "matches" : "DIFFERS FROM"}]
set digest_line "start placement digest $start_digest ($start_instances instances) $matches release 1.0.1's ($released_digest)"
puts $digest_line
set channel [open $report w]
puts $channel $digest_line
close $channel

set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] measure.tcl]

proc note {text} {
    puts $text
    set channel [open $::report a]
    puts $channel $text
    close $channel
}

# sign-off's parasitics of the start, for the slack before the change
set start_spef [file join [file dirname $::env(FLOW_INPUT)] 6_final.spef]
foreach corner $corners {
    read_spef -corner $corner $start_spef
}

# Names in the database escape the brackets of some buses; the netlists don't.
foreach inst [$block getInsts] {
    dict set instance_named [string map {\\ ""} [$inst getName]] $inst
}
foreach net [$block getNets] {
    dict set net_named [string map {\\ ""} [$net getName]] $net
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

proc sta_pin {inst pin} {
    return [sta::find_pin "[$inst getName]/$pin"]
}

# new registers' input cones, from the patched copy's synthesis
set start_netlist $::env(FLOW_DIR)/start.v
write_verilog $start_netlist
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set cones $::env(FLOW_DIR)/cones.tcl
note [exec python3 $project/flow/scripts/eco1_cones.py --new $::env(ECO1_SYNTH) --old $start_netlist \
    --lef {*}[lsort -unique $lefs] --out $cones]
set registers {}
set cone_cells {}
set changed {}
set channel [open $cones]
foreach line [split [read $channel] "\n"] {
    switch -- [lindex $line 0] {
        register { lappend registers [lrange $line 1 end] }
        cell { lappend cone_cells [lrange $line 1 end] }
        changed { lappend changed [lindex $line 1] }
        gone { error "register [lindex $line 1] of the start is not in the patched synthesis" }
        "" {}
        default { error "unread line in $cones: $line" }
    }
}
close $channel

# slack of the registers that the ECO touches, before
set twins [lmap register $registers {lindex $register 1}]
proc slack_table {names title} {
    set rows {}
    foreach name $names {
        set inst [find_instance $name]
        set pin [sta_pin $inst D]
        lappend rows [format "%-60s %8.1f %8.1f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    note "\n$title (ps, D pin: setup at SS, hold at FF)\n[join $rows \n]"
}
slack_table [concat $twins $changed] "slack before the ECO"
report_stage "start"

# The router marks every net whose pins change from here on.
global_route -start_incremental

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

proc new_net {name} {
    if {[dict exists $::net_named $name]} {
        return [dict get $::net_named $name]
    }
    set net [odb::dbNet_create $::block $name]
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
    set inst [odb::dbInst_create $::block $master_object $name]
    if {$inst eq "NULL"} {
        error "cell $name could not be made"
    }
    dict set ::instance_named $name $inst
    lappend ::new_cells $inst
    return $inst
}

# new registers, each a scan flop like its release 1.0 twin, on the twin's clock net and scan enable
foreach register $registers {
    lassign $register name twin_name
    set twin [find_instance $twin_name]
    set flop [new_cell [[$twin getMaster] getName] $name]
    connect $flop CLK [pin_net $twin CLK]
    connect $flop SE [pin_net $twin SE]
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

# Output nets first, so that every copied cell's inputs exist before they are connected.
foreach register $registers {
    connect [find_instance [lindex $register 0]] QN [new_net "[lindex $register 0]_QN"]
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
note "[llength $registers] registers and [llength $cone_cells] cells of their input cones added"

# Decision. A grid with strongest decides on any alive cell at or above upper:
#   strongest_found = tail_strongest & (upper_count != 0), from the flops' QN as AOI21(uc0_n, uc1_n, tail_n).
# Each register of the decision then takes the strongest-cell value when it is set and its release 1.0
# next state otherwise: hold_end, hold_report and report_outcome[0] go to 1, report_outcome[1] to 0, and
# the reported cell to the largest one.
set detector u_search.u_detector
set tail_n [pin_net [find_instance "$detector.tail_strongest\$_DFFE_PP_"] QN]
set count_n {}
foreach bit {0 1} {
    set matches [dict keys $instance_named "$detector.upper_count\\\[$bit\\\]\$*"]
    if {[llength $matches] != 1} {
        error "upper_count\[$bit\] is [llength $matches] registers"
    }
    lappend count_n [pin_net [find_instance [lindex $matches 0]] QN]
}
set found [new_cell AOI21x1_ASAP7_75t_R eco1_strongest_found]
set found_n [new_cell AO21x1_ASAP7_75t_R eco1_strongest_found_n]
foreach gate [list $found $found_n] {
    connect $gate A1 [lindex $count_n 0]
    connect $gate A2 [lindex $count_n 1]
    connect $gate B $tail_n
    connect $gate Y [new_net "[$gate getName]_Y"]
}
set found_net [pin_net $found Y]
set found_n_net [pin_net $found_n Y]

# the largest cell's Q, from an inverter that the start already has on its QN or a new one
proc register_q {name} {
    set qn [pin_net [find_instance $name] QN]
    foreach iterm [$qn getITerms] {
        set inst [$iterm getInst]
        if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            return [pin_net $inst Y]
        }
    }
    set inverter [new_cell INVx1_ASAP7_75t_R "eco1_[string map {. _ \[ _ \] _ \$ _} $name]_Q"]
    connect $inverter A $qn
    connect $inverter Y [new_net "[$inverter getName]_Y"]
    return [pin_net $inverter Y]
}

set patched {}
set found_loads {}
set found_n_loads {}
foreach name $changed {
    set register [find_instance $name]
    set old_d [pin_net $register D]
    set gate_name "eco1_[string map {. _ \[ _ \] _ \$ _} $name]_D"
    if {[regexp "^$detector\\.(hold_end|hold_report|report_outcome\\\[0\\\])\\\$" $name]} {
        set gate [new_cell OR2x2_ASAP7_75t_R $gate_name]
        connect $gate A $old_d
        lappend found_loads [list $gate B]
    } elseif {[regexp "^$detector\\.report_outcome\\\[1\\\]\\\$" $name]} {
        set gate [new_cell AND2x2_ASAP7_75t_R $gate_name]
        connect $gate A $old_d
        lappend found_n_loads [list $gate B]
    } elseif {[regexp "^$detector\\.report_(delay|bin|statistic)(\\\[\\d+\\\])\\\$" $name -> field bit]} {
        set largest [dict keys $instance_named "$detector.largest_$field[string map {\[ \\\[ \] \\\]} $bit]\$*"]
        if {[llength $largest] != 1} {
            error "largest_$field$bit is [llength $largest] registers"
        }
        set gate [new_cell AO22x1_ASAP7_75t_R $gate_name]
        connect $gate A2 [register_q [lindex $largest 0]]
        connect $gate B2 $old_d
        lappend found_loads [list $gate A1]
        lappend found_n_loads [list $gate B1]
    } else {
        error "no patch for the changed register $name"
    }
    connect $gate Y [new_net "${gate_name}_Y"]
    connect $register D [pin_net $gate Y]
    lappend patched $name
}
note "[llength $patched] decision registers patched"

# scan: each new flop follows its twin in the chain, so that the twin's successor now shifts from it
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

# Loads of a flop's QN that lead to the next scan input, directly or through shift-path buffers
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

set stitched 0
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
        dict set touched [$twin_qn getName] 1
        $bterm disconnect
        $bterm connect [pin_net $flop QN]
    }
    incr stitched
}
note "$stitched new flops stitched after their twins"

# Placement. The routed database has a filler on every free site, so a new cell takes out exactly the
# fillers under it, at the nearest run of fillers wide enough; every other cell stays where it is.
set fill_masters $::env(FILL_CELLS)
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list [$row getOrient] [[$row getSite] getWidth]]
}
set fillers_by_row {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
        lassign [$inst getLocation] x y
        dict lappend fillers_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}
set spans {}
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
    dict set spans $y $runs
}
set row_ys [dict keys $spans]
set fillers_removed 0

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

# neighbours of a cell that are already placed
proc placed_neighbours {inst} {
    set centers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell isPlaced]} {
                lappend centers [center $cell]
            }
        }
    }
    return $centers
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

# new flops beside their twins, then each other new cell at the middle of its placed neighbours
foreach register $registers {
    place_new [find_instance [lindex $register 0]] [center [find_instance [lindex $register 1]]]
}
set waiting {}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        lappend waiting $inst
    }
}
while {[llength $waiting] > 0} {
    set still {}
    foreach inst $waiting {
        set centers [placed_neighbours $inst]
        if {[llength $centers] == 0} {
            lappend still $inst
        } else {
            place_new $inst [mean_point $centers]
        }
    }
    if {[llength $still] == [llength $waiting]} {
        error "[llength $still] new cells have no placed neighbour"
    }
    set waiting $still
}

# strongest_found and its complement reach their loads through one buffer for each group of twelve
proc buffer_loads {driver loads name} {
    set by_x [lsort -integer -index 0 [lmap load $loads {list [lindex [center [lindex $load 0]] 0] $load}]]
    set loads [lmap pair $by_x {lindex $pair 1}]
    set group 0
    for {set first 0} {$first < [llength $loads]} {incr first 12} {
        set members [lrange $loads $first [expr {$first + 11}]]
        set buffer [new_cell BUFx4f_ASAP7_75t_R ${name}_buffer_$group]
        connect $buffer A [pin_net $driver Y]
        set net [new_net ${name}_$group]
        connect $buffer Y $net
        foreach load $members {
            connect {*}$load $net
        }
        place_new $buffer [mean_point [lmap load $members {center [lindex $load 0]}]]
        incr group
    }
}
buffer_loads $found $found_loads eco1_strongest_found
buffer_loads $found_n $found_n_loads eco1_strongest_found_n
note "[llength $new_cells] cells added, $fillers_removed fillers taken out"

set violations [check_placement -verbose]
if {$violations > 0} {
    error "$violations placement violations"
}

# Nets whose pins changed are routed again, globally here and in detail in the next stage.
set rerouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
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
note "[llength $rerouted] nets routed again: [lsort $rerouted]"
set channel [open $::env(FLOW_DIR)/nets.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
save_stage

# pins whose slack the route stage reports after extraction: the new and changed registers' data and the
# scan inputs on each side of a new flop
set channel [open $::env(FLOW_DIR)/pins.txt w]
foreach name [concat [lmap register $registers {lindex $register 0}] $twins $changed] {
    puts $channel [list $name D]
}
foreach register $registers {
    puts $channel [list [lindex $register 0] SI]
}
foreach pin $shift_pins {
    puts $channel $pin
}
close $channel
