# Balanced buffer tree for scan_en
#
# Left to repair_design, the 17,400 loads of scan_en were buffered along their Steiner tree into
# a chain about 60 deep. We split the loads by recursive bisection into compact groups of at most
# the level's fanout, put a buffer at each group's centre, and group those buffers the same way,
# level by level, until the port drives few enough of them.

proc scan_en_groups {sinks size} {
    set count [llength $sinks]
    if {$count <= $size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]

    # cut where the groups on both sides come out nearly full
    set groups [expr {($count + $size - 1) / $size}]
    set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [scan_en_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
        [scan_en_groups [lrange $sorted $cut end] $size]]
}

# the buffers that timing-driven global placement left on scan_en go first
set port_net [[$block findBTerm scan_en] getNet]
set front [list $port_net]
set old_buffers {}
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] ne "" && [string match BUF* [[$inst getMaster] getName]]} {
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
    set sinks {}
    foreach pin [get_pins -of_objects $scan_en_net -filter "direction == input"] {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        lappend sinks [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    lassign [lindex $scan_en_levels [expr {min($level, [llength $scan_en_levels] - 1)}]] fanout cell
    if {[llength $sinks] <= $fanout} {
        break
    }

    set groups [scan_en_groups $sinks $fanout]
    foreach group $groups {
        set x [expr "([join [lmap sink $group {lindex $sink 1}] +]) / [llength $group]"]
        set y [expr "([join [lmap sink $group {lindex $sink 2}] +]) / [llength $group]"]
        insert_buffer -buffer_cell $cell -net $scan_en_net -load_pins [lmap sink $group {lindex $sink 0}] \
            -location [list $x $y] -buffer_name scan_en_tree -net_name scan_en_tree
    }
    puts "scan_en tree level $level: [llength $sinks] loads in [llength $groups] groups of $cell"
    incr level
}
