# Balanced groups of sinks by recursive bisection; a sink is {object x y}
proc balanced_groups {sinks size} {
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
    return [concat [balanced_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
        [balanced_groups [lrange $sorted $cut end] $size]]
}

# input pins of a net with the centres of their cells
proc net_sinks {net} {
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        lappend sinks [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    return $sinks
}

# One buffer at the centre of each group, driving that group. Buffers and nets get names of their
# own: with one name for both, insert_buffer gave a cell and a net the same name, and sign-off's
# netlist reader stopped on the first of them (r4: scan_en_tree12227).
proc buffer_groups {net groups cell name} {
    foreach group $groups {
        set x [expr "([join [lmap sink $group {lindex $sink 1}] +]) / [llength $group]"]
        set y [expr "([join [lmap sink $group {lindex $sink 2}] +]) / [llength $group]"]
        insert_buffer -buffer_cell $cell -net $net -load_pins [lmap sink $group {lindex $sink 0}] \
            -location [list $x $y] -buffer_name ${name}_buffer -net_name ${name}_net
    }
}
