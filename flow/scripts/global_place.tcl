# Timing-driven global placement at the slow corner
source [file join [file dirname [info script]] load.tcl]

# The synthesis buffers go; the placer's own repair buffers the nets afresh.
remove_buffers

global_placement -timing_driven -routability_driven -density $place_density
global_connect
check_supplies

save_stage
