# Settings of the uwb_acq flow after synthesis (lengths in um)

# floorplan
set core_utilization 0.52
set core_aspect 1.2
set row_height 0.27
set site_width 0.054
# outline frozen at RTL freeze: 52% and 1.2:1 on the netlist of run p4
set core_rows 674
set core_sites 4044
# four rows at the south and north, and 1.2 times that at the west and east,
# so that the die keeps the core's 1.2:1
set core_margin_y 1.08
set core_margin_x 1.296
# TAPCELL_ASAP7_75t_L, about one every 50 um of row (25 um between rows) and one at each row end
set tap_area 0.02916
set tap_distance 25

# macros
set bank_master fakeram7_128x64
set statistic_master fakeram_256x128
set bank_a_path u_front/u_buffer/u_bank_a
set bank_b_path u_front/u_buffer/u_bank_b
set channel_width 24.0
# share of the free core height that lies south of the bank stacks
set bank_south_share 0.4
set macro_halo 2.0
# gap between the macros of a bank stack: a multiple of the M4 pitch (0.048) and of the row (0.27)
set bank_gap 2.16
# the channel is filled to at most this density, so that its mouths can route
set channel_density 70
set feedthrough_path u_feedthrough
set feedthrough_first_stage u_feedthrough.stage_one*

# pins
set pin_layer_horizontal M4
set pin_layer_over_macro M6
set feedthrough_layers {M5 M7}
set feedthrough_pitch 0.192
set pin_depth 0.2

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}

# power grid
set rail_width 0.018
set strap_width 1.6
set strap_pitch 10.8
set macro_strap_width 0.12
set macro_strap_pitch 2.4
# pdngen puts stacked and M8-M9 cuts closer than the deck allows
set via_cut_pitch 0.114
# Two cut columns keep each stack from a rail to an M9 strap narrow,
# since its pads on M3 to M7 block the vertical signal tracks.
set stack_columns 2
set v6_cut_pitch {0.34 0.08}
# rows of cuts in a macro strap's stack from M5 to M8
set macro_stack_rows 4

# scan
set scan_chains 32
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set sync_first u_reset_sync.sync_first*
set sync_second u_reset_sync.sync_second*

# placement
set place_density 0.62
# scan_en tree, from the leaves up: fanout and buffer of each level, the last one repeated
set scan_en_levels {{20 BUFx6f_ASAP7_75t_R} {12 BUFx12f_ASAP7_75t_R} {8 BUFx16f_ASAP7_75t_R}}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDFL* DFFASRHQNx1_ASAP7*}

# global route: large nets read above split_slew are split into groups of split_group loads
set split_fanout 48
set split_slew 160.0
set split_group 32
set split_buffer BUFx8_ASAP7_75t_R
