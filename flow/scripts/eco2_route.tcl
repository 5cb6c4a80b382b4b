# Release 1.2 ECO: release 1.1's incremental route stage as it stands, with fillers of a prefix of its own
# The stage script of release 1.1 is sourced unchanged, because release 1.1's built stages hash it, and
# its filler prefix would give names that release 1.1's fillers already hold.
rename filler_placement filler_placement_stock
proc filler_placement {args} {
    set index [lsearch -exact $args -prefix]
    if {$index < 0 || [lindex $args $index+1] ne "ECO1_FILLER_"} {
        error "filler_placement without release 1.1's prefix: $args"
    }
    filler_placement_stock {*}[lreplace $args $index+1 $index+1 ECO2_FILLER_]
}
source [file join [file dirname [info script]] eco1_route.tcl]
