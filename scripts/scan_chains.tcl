# Netlist, chain table and the cell models that Liberty lacks, for the scan shift simulation
source [file join [file dirname [info script]] read_design.tcl]

set output $::env(SCAN_BUILD)
file mkdir $output
write_verilog $output/netlist.v

# next scan inputs or scan outputs behind a net, across buffers and inverters, with their inversion
proc loads_in_chain {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
            lappend found [list flop $inst $inverted]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[loads_in_chain $next $inverted]
            }
        } elseif {[string match INV* $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[loads_in_chain $next [expr {!$inverted}]]
            }
        }
    }
    return $found
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
    }
}

# chains from scan_in[i] to scan_out[i]; a broken chain gets length -1
set table [open $output/chains.txt w]
puts $table "flops $flops"
set chain 0
while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$bterm getNet]
    set length 0
    set inverted 0
    set problem ""
    while {$problem eq ""} {
        if {$net eq "NULL"} {
            set problem "open net after $length flops"
            break
        }
        set next [loads_in_chain $net $inverted]
        if {[llength $next] != 1} {
            set problem "[llength $next] scan loads after $length flops"
            break
        }
        lassign [lindex $next 0] kind object inverted
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                set problem "reaches $object"
            }
            break
        }
        incr length
        if {$length > $flops} {
            set problem "loops"
            break
        }
        # ASAP7's SDFH has QN only, so each flop inverts
        if {[$object findITerm QN] ne "NULL"} {
            set inverted [expr {!$inverted}]
            set net [[$object findITerm QN] getNet]
        } else {
            set net [[$object findITerm Q] getNet]
        }
    }
    if {$problem ne ""} {
        puts "chain $chain: $problem"
        set length -1
    }
    puts $table "$chain $length $inverted"
    incr chain
}
close $table
puts "$chain chains traced, $flops scan flops"

# clock gates, which read_liberty leaves out, and empty shells for taps and fill
set models [open $output/extra_cells.v w]
set written {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $written $name]} continue
    dict set written $name 1
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {[string match ICG* $name]} {
        puts $models "module $name (output logic GCLK, input logic ENA, input logic SE, input logic CLK);"
        puts $models "    logic enable_latched;"
        puts $models "    always_latch if (!CLK) enable_latched = ENA | SE;"
        puts $models "    assign GCLK = CLK & enable_latched;"
        puts $models "endmodule"
    } elseif {$signals == 0} {
        puts $models "module $name ();"
        puts $models "endmodule"
    }
}
close $models
