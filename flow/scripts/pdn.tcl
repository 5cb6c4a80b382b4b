# Taps and power grid: rails on M1 and M2, straps on M8 and M9, M5 over the macros
source [file join [file dirname [info script]] load.tcl]

# taps
tapcell -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: the rails reach the M9 straps through stacked vias, so M3 to M7 carry no straps.
set pair_spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $pair_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $via_cut_pitch -max_columns $stack_columns

# The M8 straps are a grid of their own: pdngen would take M8, the next layer above the rails,
# for the one that the rails must reach, and fail to repair the gaps between its straps.
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width $strap_width -spacing $pair_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch $via_cut_pitch

# Macros: M5 straps across their M4 supply stripes, joined to the M8 straps above.
define_pdn_grid -name macros -macro -voltage_domains CORE \
    -cells [list $bank_master $statistic_master] -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width \
    -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $v6_cut_pitch

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage
