# Buffers put into the clock tree by hand, after the tree builder

# A buffer of the given master between a clock net and some of its loads, placed at a point in dbu
proc insert_clock_buffer {loads master name x y} {
    set upstream [[lindex $loads 0] getNet]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Clock gates that drive macro clock pins with no tree buffer between get one. The builder makes
# no tree for a gate with a single sink, so the statistic macro's 25 fF clock pin hung on an ICGx1
# output with 440 ps of slew at SS.
proc buffer_macro_clocks {master} {
    set count 0
    foreach inst [$::block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set loads {}
        set macros 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    incr macros
                }
            }
        }
        if {$macros == 0} {
            continue
        }
        lassign [$inst getLocation] x y
        insert_clock_buffer $loads $master clock_macro_[incr count] $x $y
    }
    return $count
}

# Clock nets whose sinks lie too far apart for one driver get a second driver of the same master on
# the same input net, so that every sink keeps its number of stages. The tree builder stops its H-tree
# at a count of sinks, not at a distance: in r2 a leaf buffer of lane 8's result gate drove 7 flops
# over 148 um (110 ps of slew at TT on the placement estimate, 87.9 ps routed, limit 60 ps). A buffer
# below the driver for the far sinks fixed the slew in r1's probes but added a stage to some sinks of a
# group and raised the clock spread from 51 to 78-112 ps. The sinks are split in two by position
# (two means), and each driver is placed at the middle of its half. Nets with macro sinks are left.
# Returns the number of drivers added.
proc clone_clock_drivers {slew_limit} {
    set nets {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $slew_limit} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    set count 0
    foreach net $nets {
        set driver NULL
        set loads {}
        set macros 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    incr macros
                }
            }
        }
        if {$driver eq "NULL" || $macros > 0 || [llength $loads] < 2} {
            continue
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        # two means, started from the two sinks farthest apart along the longer side
        set points {}
        foreach load $loads {
            lassign [$load getAvgXY] ok x y
            lappend points [list $x $y]
        }
        set xs [lmap p $points {lindex $p 0}]
        set ys [lmap p $points {lindex $p 1}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
            ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set sorted [lsort -integer -index $axis $points]
        set centres [list [lindex $sorted 0] [lindex $sorted end]]
        for {set round 0} {$round < 10} {incr round} {
            set groups [list {} {}]
            foreach point $points load $loads {
                lassign $point x y
                set d {}
                foreach centre $centres {
                    lassign $centre cx cy
                    lappend d [expr {abs($x - $cx) + abs($y - $cy)}]
                }
                set side [expr {[lindex $d 0] <= [lindex $d 1] ? 0 : 1}]
                lset groups $side [concat [lindex $groups $side] [list [list $load $x $y]]]
            }
            set centres [lmap group $groups {
                list [expr {round([mean [lmap e $group {lindex $e 1}]])}] \
                    [expr {round([mean [lmap e $group {lindex $e 2}]])}]
            }]
        }
        if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
            continue
        }
        # the original keeps the half nearer to it
        lassign [$inst getLocation] ix iy
        set d0 [expr {abs($ix - [lindex $centres 0 0]) + abs($iy - [lindex $centres 0 1])}]
        set d1 [expr {abs($ix - [lindex $centres 1 0]) + abs($iy - [lindex $centres 1 1])}]
        set keep [expr {$d0 <= $d1 ? 0 : 1}]
        set move [expr {1 - $keep}]
        lassign [lindex $centres $keep] kx ky
        $inst setLocation $kx $ky
        lassign [lindex $centres $move] mx my
        set loads_moved [lmap e [lindex $groups $move] {lindex $e 0}]
        set clone [insert_clock_buffer $loads_moved [[$inst getMaster] getName] clock_clone_[incr count] $mx $my]
        # the clone hangs on the driver's input net, beside the driver, not below it
        set input [[$inst findITerm A] getNet]
        [$clone findITerm A] disconnect
        [$clone findITerm A] connect $input
        puts [format "clock driver %s: %d sinks, %d moved to clock_clone_%d" [$inst getName] \
            [llength $loads] [llength $loads_moved] $count]
    }
    return $count
}
