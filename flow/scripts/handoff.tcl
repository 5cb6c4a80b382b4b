# Hand-off views of the final block: the abstract and constraints, or the timing model of one corner
set ::clock_tree_built 1
set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)

# The model of a corner is written with only that corner loaded, since with both loaded the fast
# model gets the slow clock-to-output. The port driver stays out of its arcs, so the constraints
# are read without set_driving_cell.
if {$view ne "abstract"} {
    set corners [list $view]
    rename set_driving_cell handoff_set_driving_cell
    proc set_driving_cell {args} {}
}
source [file join [file dirname [info script]] load.tcl]
read_spef [file rootname $::env(FLOW_INPUT)].spef

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $handoff/uwb_acq.lef
    write_sdc -no_timestamp $handoff/uwb_acq.sdc
    exit
}

# The model carries the clock's insertion delay, so no source latency is added on top.
set_clock_latency -source 0 [all_clocks]
set names {slow ss fast ff}
write_timing_model -library_name uwb_acq_[dict get $names $view] -cell_name uwb_acq \
    $handoff/uwb_acq_[dict get $names $view].lib
