# Scan flops: every DFFHQN becomes the SDFH of the same drive, with SE on scan_en
source [file join [file dirname [info script]] load.tcl]

# SDFH has D, SE, SI, CLK and QN, so a flop is rebuilt under its own name rather than swapped.
# Macros and clock gates are no flops and stay out of the chains; SI is joined when the chains are stitched.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $old]} continue
    set master [$db findMaster [dict get $scan_flop_map $old]]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    if {$region ne "NULL"} {
        $region addInst $inst
    }
    incr swapped
}
puts "scan flops: $swapped"
global_connect

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        puts "not swapped: [$inst getName] [[$inst getMaster] getName]"
        incr left
    }
}
if {$left > 0} {
    error "$left flops have no scan twin"
}

save_stage
