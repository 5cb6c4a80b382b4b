# Timing-driven global placement at the slow corner
source [file join [file dirname [info script]] load.tcl]

# CI places its own copy without timing and keeps the synthesis buffers (FLOW_PLACEMENT=untimed),
# because the timing-driven run takes about 20 minutes and the place stage's repair of the unbuffered
# nets takes longer still. The release flow leaves it empty.
set placement [expr {[info exists ::env(FLOW_PLACEMENT)] ? $::env(FLOW_PLACEMENT) : ""}]
if {$placement eq ""} {
    # The synthesis buffers go; the placer's own repair buffers the nets afresh.
    remove_buffers
    global_placement -timing_driven -routability_driven -density $place_density
} elseif {$placement eq "untimed"} {
    global_placement -routability_driven -density $place_density
} else {
    error "FLOW_PLACEMENT is '$placement', not empty or untimed"
}
global_connect
check_supplies

save_stage
