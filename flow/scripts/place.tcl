# Port buffers, electrical repair, legal placement and the placed timing report at the slow corner
source [file join [file dirname [info script]] load.tcl]

# before any parasitics, which would be estimated again on every edit of the 17,400-load net
source [file join [file dirname [info script]] scan_en_tree.tcl]

estimate_parasitics -placement

# scan_en is free in the flow constraints, so it gets its buffer with the other inputs
buffer_ports
repair_design

# The channel's density cap guides global placement only. The legalizer would take it for
# a hard blockage and fail to place the channel's cells, so it is made soft first.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        $blockage setSoft
    }
}
# Mirroring waits for the tree stage, for the reason given in the global-route stage.
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
    error "$violations placement violations"
}
global_connect
check_supplies
check_constraints

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]

save_stage
