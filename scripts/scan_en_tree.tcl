# The scan_en tree of a database: cells by kind, depth, SE loads, and its arrival at one corner
set ::clock_tree_built [expr {$::env(SCAN_EN_CLOCKS) eq "propagated"}]
set corners [expr {[info exists ::env(SCAN_EN_CORNER)] ? $::env(SCAN_EN_CORNER) : "slow"}]
source [file join [file dirname [info script]] ../flow/scripts/load.tcl]

# ideal clocks before the tree; SCAN_EN_SPEF reads the extraction of a routed database
if {$::env(SCAN_EN_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SCAN_EN_SPEF)]} {
    read_spef $::env(SCAN_EN_SPEF)
} else {
    estimate_parasitics -placement
}

# walk the buffers and inverters from the port
set front [list [[$block findBTerm scan_en] getNet]]
set depth 0
set loads 0
array set kinds {}
set hold_cells 0
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                regexp {^([a-z_]+)} [$inst getName] -> prefix
                incr kinds($prefix)
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            } else {
                incr loads
            }
        }
    }
    if {[llength $next] > 0} {
        incr depth
    }
    set front $next
}
set cells 0
foreach prefix [lsort [array names kinds]] {
    puts [format "scan_en cells %-12s %6d" $prefix $kinds($prefix)]
    incr cells $kinds($prefix)
}
puts "scan_en cells total $cells, depth $depth, loads $loads"

# arrival at the slow corner: the latest and earliest path from the port
foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no timed path from scan_en ($delay)"
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    set start [lsearch -exact [lmap point $points {get_full_name [get_property $point pin]}] scan_en]
    set insertion [expr {$arrival - [get_property [lindex $points $start] arrival]}]
    puts [format "scan_en %s path: insertion %.1f ps, arrival %.1f ps, slack %.1f ps, to %s" $delay \
        $insertion $arrival [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
