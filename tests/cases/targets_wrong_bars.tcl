# Bars that the measured design must miss: utilization 60% +- 1, SLVT at most 1%
source scripts/targets.tcl
set utilization_target 60.0
set slvt_max 1.0
