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
