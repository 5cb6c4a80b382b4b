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

# A clock net whose sinks lie far from its driver gets a buffer for the far sinks, placed at their
# mean pin position. The tree builder's H-tree stops at a count of sinks, not at a distance, and in
# run r1 twelve leaf nets spanned 60 to 135 um; one of them (the detector's decision gate) had
# 77.5 ps of clock slew at TT, against 60 ps. Nets are taken one by one from a list made first,
# so that the new nets are not split again.
proc split_long_clock_nets {master limit} {
    set limit_dbu [expr {round($limit * $::dbu)}]
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend nets $net
                break
            }
        }
    }
    set count 0
    foreach net $nets {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        if {!$found} {
            continue
        }
        set far {}
        set sx 0
        set sy 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$found && abs($x - $dx) + abs($y - $dy) > $limit_dbu} {
                lappend far $iterm
                incr sx $x
                incr sy $y
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        set x [expr {$sx / [llength $far]}]
        set y [expr {$sy / [llength $far]}]
        insert_clock_buffer $far $master clock_split_[incr count] $x $y
    }
    return $count
}
