# Balanced buffer tree for scan_en
#
# Left to repair_design, the 17,400 loads of scan_en were buffered along their Steiner tree into
# a chain about 60 deep. We split the loads by recursive bisection into compact groups of at most
# the level's fanout, put a buffer at each group's centre, and group those buffers the same way,
# level by level, until the port drives few enough of them.

source [file join [file dirname [info script]] groups.tcl]

# the buffers that timing-driven global placement left on scan_en go first
set port_net [[$block findBTerm scan_en] getNet]
set front [list $port_net]
set old_buffers {}
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend old_buffers [$inst getName]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
    }
    set front $next
}
if {[llength $old_buffers] > 0} {
    remove_buffers {*}$old_buffers
}
puts "scan_en: [llength $old_buffers] buffers removed"

set scan_en_net [get_nets [$port_net getName]]
set level 0
while {1} {
    set sinks [net_sinks $scan_en_net]
    lassign [lindex $scan_en_levels [expr {min($level, [llength $scan_en_levels] - 1)}]] fanout cell
    if {[llength $sinks] <= $fanout} {
        break
    }

    set groups [balanced_groups $sinks $fanout]
    buffer_groups $scan_en_net $groups $cell scan_en_tree
    puts "scan_en tree level $level: [llength $sinks] loads in [llength $groups] groups of $cell"
    incr level
}
