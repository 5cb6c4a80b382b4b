# Scan chain order of the final database, for the test pattern tools of the chip
source $::env(ORFS_VARS)
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Scan inputs and scan outputs behind a net, across the repair and hold buffers and inverters, as {kind object inverted}
proc next_in_chain {net inverted} {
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
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inverted]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            lappend found {*}[next_in_chain [[$inst findITerm Y] getNet] $inverted]
        } elseif {[string match INV* $master]} {
            lappend found {*}[next_in_chain [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    return $found
}

set output [open $::env(SCAN_ORDER) w]
puts $output "# uwb_acq scan chains, written by flow/scripts/scan_order.tcl from the final database"
puts $output "# chain INDEX: scan_in\[INDEX\] to scan_out\[INDEX\], FLOPS flops, scan_out inverted INVERTED"
puts $output "# then one line per flop from scan_in: POSITION INSTANCE INVERTED"
puts $output "# INVERTED is 1 where the flop holds, or scan_out shows, the complement of the bit shifted in at scan_in."
set chain 0
set total 0
while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$bterm getNet]
    set inverted 0
    set flops {}
    while {1} {
        set next [next_in_chain $net $inverted]
        if {[llength $next] != 1} {
            error "chain $chain: [llength $next] scan loads after [llength $flops] flops"
        }
        lassign [lindex $next 0] kind object inverted
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                error "chain $chain ends on $object"
            }
            break
        }
        lappend flops [list [string map {\\ ""} [$object getName]] $inverted]
        # SDFH has QN only, so every flop inverts the chain
        set inverted [expr {!$inverted}]
        set net [[$object findITerm QN] getNet]
    }
    puts $output "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], [llength $flops] flops, scan_out inverted $inverted"
    set position 0
    foreach flop $flops {
        puts $output "$position [lindex $flop 0] [lindex $flop 1]"
        incr position
    }
    puts "chain $chain: [llength $flops] flops"
    incr total [llength $flops]
    incr chain
}
close $output
puts "$chain chains, $total flops"
