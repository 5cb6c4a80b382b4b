# Netlist with a broken chain: the first flop of chain 5 has its scan enable tied low
source scripts/read_design.tcl

# first scan input of chain 5, past any port buffers
set net [[$block findBTerm "scan_in\[5\]"] getNet]
set flop ""
for {set hop 0} {$flop eq "" && $hop < 10} {incr hop} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set flop $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Y] getNet]
        }
    }
}
if {$flop eq ""} {
    error "no scan input behind scan_in\[5\]"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_cut_tie]
set low [odb::dbNet_create $block scan_enable_cut]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "scan enable of [$flop getName] tied low"
write_verilog $::env(CHECK_OUTPUT)
