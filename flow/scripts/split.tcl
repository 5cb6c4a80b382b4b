# Mirroring of the tree stage's cells and the split of large nets, ahead of global route
set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

# The tree stage's cells are mirrored here, in a session that has done nothing else yet. Run at the end
# of the tree stage's own session, optimize_mirroring flipped a few cells differently from run to run
# (41,437 to 41,442 of them on one input at eight threads, on two, four and eight cores), and the
# builds parted from there on. On the same database read afresh it gave one result at one and at eight
# threads, on one, two and eight cores (runs/repeatable_build.rst).
optimize_mirroring

source [file join [file dirname [info script]] split_nets.tcl]

set violations [check_placement -verbose]
if {$violations > 0} {
    error "$violations placement violations"
}

save_stage
