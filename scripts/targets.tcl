# Bars of the requirements' targets that the sign-off command does not measure

# starting utilization of the core, percent
set utilization_target 52.0
set utilization_tolerance 1.0

# clock skew over every register and macro clock pin, ps
set skew_max 80.0

# share of SLVT standard cells, percent of the count
set slvt_max 32.0
