# Release 1.1 ECO: the last setup, hold, slew and capacitance misses after the ECO's route, mended by
# release 1.0's ECO script as it stands: threshold-voltage swaps only, which keep every pin shape and wire,
# up to +10 ps of setup and +5 ps of hold, and the clock tree's cells back in the tree's Vt. With nothing
# to mend it passes the routed database on unchanged.
source [file join [file dirname [info script]] eco.tcl]
