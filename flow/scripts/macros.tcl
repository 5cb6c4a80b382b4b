# SRAM placement from the data flow: bank A, channel, bank B, ..., statistic macro
source [file join [file dirname [info script]] load.tcl]

# Instances of a master under a path, in the order of their index in the bank
proc macros_of {master path} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master && [string match "$path*" [string map {/ .} $name]]} {
            lappend found [list $name $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set bank_a [macros_of $bank_master [string map {/ .} $bank_a_path]]
set bank_b [macros_of $bank_master [string map {/ .} $bank_b_path]]
set statistic [macros_of $statistic_master {}]
if {[llength $bank_a] != 4 || [llength $bank_b] != 4 || [llength $statistic] != 1} {
    error "expected 4 + 4 + 1 macros, found [llength $bank_a] + [llength $bank_b] + [llength $statistic]"
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set bank_width [um [[[lindex $bank_a 0] getMaster] getWidth]]
set bank_height [um [[[lindex $bank_a 0] getMaster] getHeight]]
set statistic_width [um [[$statistic getMaster] getWidth]]
set statistic_height [um [[$statistic getMaster] getHeight]]

# stacks of four, word 0 at the top, on the M4 track pitch so that the pins sit on tracks
# Abutted, each macro's lowest pin (rd_out[0], 48 nm above its edge) was wired within M4 spacing of
# the obstruction of the macro below, and the router could not mend those six markers. A gap of
# bank_gap between the macros of a stack keeps that wire clear.
set bank_pitch [expr {$bank_height + $bank_gap}]
set stack_height [expr {3 * $bank_pitch + $bank_height}]
set free_height [expr {$core_uy - $core_ly - $stack_height}]
set stack_y [expr {round(($core_ly + $bank_south_share * $free_height) / 0.048) * 0.048}]
set stack_top [expr {$stack_y + $stack_height}]
set bank_a_x $core_lx
set bank_b_x [expr {$core_lx + $bank_width + $channel_width}]

# Bank A is mirrored so that its pins face east into the channel; bank B's pins face west into it.
foreach inst $bank_a index {0 1 2 3} {
    set y [expr {$stack_y + (3 - $index) * $bank_pitch}]
    place_macro -macro_name [$inst getName] -location [list $bank_a_x $y] -orientation MY
}
foreach inst $bank_b index {0 1 2 3} {
    set y [expr {$stack_y + (3 - $index) * $bank_pitch}]
    place_macro -macro_name [$inst getName] -location [list $bank_b_x $y] -orientation R0
}

# statistic macro against the east edge, top level with the banks, pins facing the detector
set statistic_x [expr {$core_ux - $statistic_width}]
set statistic_y [expr {round(($stack_top - $statistic_height) / 0.048) * 0.048}]
place_macro -macro_name [$statistic getName] -location [list $statistic_x $statistic_y] -orientation R0

# halos and rows
foreach inst [concat $bank_a $bank_b [list $statistic]] {
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channel holds the derotator and read-modify-write logic; a density cap keeps its mouths routable.
set channel_lx [expr {$bank_a_x + $bank_width + $macro_halo}]
set channel_ux [expr {$bank_b_x - $macro_halo}]
create_blockage -region [list $channel_lx $stack_y $channel_ux $stack_top] -max_density $channel_density

# feedthrough strips at the two ends of bank B's column
proc strip {name lx ly ux uy first} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
    $region setRegionType INCLUSIVE
    set count 0
    foreach inst [$::block getInsts] {
        set inst_name [$inst getName]
        if {[string match "$::feedthrough_path.*" $inst_name]
                && [string match $::feedthrough_first_stage $inst_name] == $first} {
            $region addInst $inst
            incr count
        }
    }
    puts "strip $name: $count flops"
}
set column_lx [expr {$bank_b_x - $macro_halo}]
set column_ux [expr {$bank_b_x + $bank_width + $macro_halo}]
strip feedthrough_south $column_lx $core_ly $column_ux [expr {$stack_y - $macro_halo}] 1
strip feedthrough_north $column_lx [expr {$stack_top + $macro_halo}] $column_ux $core_uy 0

foreach inst [concat $bank_a $bank_b [list $statistic]] {
    set box [$inst getBBox]
    puts [format "%-50s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

save_stage
