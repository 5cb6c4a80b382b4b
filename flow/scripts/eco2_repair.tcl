# Release 1.2 ECO: the last setup, hold, slew and capacitance misses after the ECO's route, mended by
# release 1.0's ECO script as it stands (threshold-voltage swaps only, which keep every pin shape and wire)
source [file join [file dirname [info script]] eco.tcl]
