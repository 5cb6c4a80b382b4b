# Final views of release 1.2, written as release 1.0's
source [file join [file dirname [info script]] final.tcl]
