# Taps and power grid: rails on M1 and M2, straps on M9 over the whole core, M5 and M8 over the macros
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
# M8 carries no strap over the rows. An M8 strap runs along the rails and lies over rails of both
# nets: the rails of the other net under it could then reach no M9 strap, since their via stacks
# would pass through it. Built as a grid of its own in run r1, such straps shorted VDD to VSS
# wherever a stack of one net met a strap of the other (pdngen checks one grid's vias only against
# that grid's shapes), and their via arrays to M9 overlapped the stacks' cuts.
set pair_spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $pair_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $via_cut_pitch -max_columns $stack_columns

# Macros: M5 straps across their M4 supply stripes, M8 straps across the M5 straps, and the M8 straps
# joined to the M9 straps above. Over a macro there are no rails, so M8 straps there meet no stack.
define_pdn_grid -name macros -macro -voltage_domains CORE \
    -cells [list $bank_master $statistic_master] -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width \
    -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing $pair_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
# A stack spans the height of an M8 strap; fewer rows keep its M6 pads within the deck's 640 nm.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $v6_cut_pitch -max_rows $macro_stack_rows
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $via_cut_pitch

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage
