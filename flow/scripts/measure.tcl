# Clock latency by gate group, slack at each corner and cell counts, for the stages after placement

# The clock gate above a clock pin, or root for a pin that the port reaches through buffers only
proc clock_group {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
            return root
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return open
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return [[$inst getMaster] getName]
        }
    }
}

# {group {late early}}: each sink's latest arrival at SS and earliest at FF, in ps
proc clock_sinks {} {
    set groups {}
    foreach pin [all_registers -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set group [clock_group $iterm]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set group "$group (macros)"
        }
        dict lappend groups $group [list $late $early]
    }
    return $groups
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# latency table, one row for each gate group
proc report_latency {} {
    set groups [clock_sinks]
    set all_late {}
    set all_early {}
    set flop_late {}
    puts [format "%-56s %6s %22s %22s" group sinks "SS min / mean / max" "FF min / mean / max"]
    foreach group [lsort -dictionary [dict keys $groups]] {
        set late [lsort -real [lmap pair [dict get $groups $group] {lindex $pair 0}]]
        set early [lsort -real [lmap pair [dict get $groups $group] {lindex $pair 1}]]
        lappend all_late {*}$late
        lappend all_early {*}$early
        if {![string match "*(macros)" $group]} {
            lappend flop_late {*}$late
        }
        puts [format "%-56s %6d %6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f" $group [llength $late] \
            [lindex $late 0] [mean $late] [lindex $late end] \
            [lindex $early 0] [mean $early] [lindex $early end]]
    }
    set all_late [lsort -real $all_late]
    set all_early [lsort -real $all_early]
    set flop_late [lsort -real $flop_late]
    puts [format "all sinks: SS %.1f to %.1f ps (mean %.1f, spread %.1f), FF %.1f to %.1f ps (spread %.1f)" \
        [lindex $all_late 0] [lindex $all_late end] [mean $all_late] \
        [expr {[lindex $all_late end] - [lindex $all_late 0]}] \
        [lindex $all_early 0] [lindex $all_early end] [expr {[lindex $all_early end] - [lindex $all_early 0]}]]
    puts [format "flops only: SS %.1f to %.1f ps (spread %.1f)" \
        [lindex $flop_late 0] [lindex $flop_late end] [expr {[lindex $flop_late end] - [lindex $flop_late 0]}]]
}

# setup and hold at each corner, in ps
proc report_corners {} {
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
        set setup_total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
        set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
        set hold_total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
        puts [format "%-5s setup WNS %8.1f TNS %11.1f   hold WNS %8.1f TNS %10.1f" \
            $corner $setup $setup_total $hold $hold_total]
    }
}

proc report_cells {} {
    set counts {cells 0 slvt 0 buffers 0 clock_buffers 0}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set name [$master getName]
        dict incr counts cells
        if {[string match *_SL $name]} {
            dict incr counts slvt
        }
        if {[string match BUF* $name] || [string match INV* $name]} {
            dict incr counts buffers
        }
        if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
            dict incr counts clock_buffers
        }
    }
    puts [format "standard cells %d, buffers and inverters %d, clock buffers %d, SLVT %.1f%%" \
        [dict get $counts cells] [dict get $counts buffers] [dict get $counts clock_buffers] \
        [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
    report_design_area
}

# all of it under a title, appended to the stage's report
proc report_stage {title} {
    set file $::env(FLOW_DIR)/report.txt
    tee -append -file $file [list puts "\n== $title"]
    tee -append -file $file report_corners
    tee -append -file $file report_latency
    tee -append -file $file report_cells
}
