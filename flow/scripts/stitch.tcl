# Scan chains stitched by clock group and location. A chain hop between two clock gates' groups
# crosses up to 55 ps of arrival difference and needs hold buffers, so the flops are taken group by
# group, the groups in a snake over the die by their centres and each group's flops in a snake of
# their own; the sequence is then cut into chains of equal length.
source [file join [file dirname [info script]] load.tcl]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# The synchronizer's two stages stay adjacent, so no chain ends on the first.
foreach entry $flops {
    if {[string match $sync_second [[lindex $entry 0] getName]]} {
        set sync_second_inst [lindex $entry 0]
    }
}
set flops [lsearch -all -inline -not -index 0 $flops $sync_second_inst]

# points {item x y} in bands from the south, west to east in even bands and east to west in odd ones
proc snake {points bands} {
    set points [lsort -integer -index 2 $points]
    set count [llength $points]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set slice [lrange $points [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
        if {$band % 2 == 0} {
            lappend order {*}[lsort -integer -increasing -index 1 $slice]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 1 $slice]
        }
    }
    return $order
}

# clock groups: the flops on one clock net before the tree, that is on one gate or on the port
foreach entry $flops {
    dict lappend groups [[[lindex $entry 0] findITerm CLK] getNet] $entry
}
set centres {}
dict for {net members} $groups {
    set x 0
    set y 0
    foreach entry $members {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
    }
    lappend centres [list $net [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}
set sequence {}
foreach centre [snake $centres [expr {max(1, round(sqrt([llength $centres] / 2.0)))}]] {
    set members [dict get $groups [lindex $centre 0]]
    # a group of n flops in about sqrt(n / 4) bands
    set bands [expr {max(1, round(sqrt([llength $members] / 4.0)))}]
    lappend sequence {*}[lmap entry [snake $members $bands] {lindex $entry 0}]
}
puts "[dict size $groups] clock groups"

set count [llength $sequence]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set order {}
    foreach inst [lrange $sequence $first $last] {
        lappend order $inst
        if {[string match $sync_first [$inst getName]]} {
            lappend order $sync_second_inst
        }
    }
    lappend chains $order
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_qn"]
        $iterm connect $net
    }
    return $net
}

# removes a net that drives nothing, with its driver and whatever only fed that driver
proc drop_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        drop_unloaded $input
    }
}

set chain 0
foreach order $chains {
    # scan_in[i] to the first SI
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $bterm connect $port_net
    }
    [[lindex $order 0] findITerm SI] connect $port_net

    # QN to the next SI; the chain inverts at every flop
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [lindex $order [expr {$index - 1}]]
        [[lindex $order $index] findITerm SI] connect [output_net $previous]
    }

    # last QN to scan_out[i], which the RTL tied low; the tie cell goes
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$bterm getNet]
    $bterm disconnect
    $bterm connect [output_net [lindex $order end]]
    drop_unloaded $tie_net
    puts [format "chain %2d: %4d flops, %s to %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}
check_constraints

save_stage
