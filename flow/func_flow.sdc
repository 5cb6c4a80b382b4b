# Functional constraints for the flow, with scan_en left free so that the shift paths get hold repair
source [file join [file dirname [info script]] ../constraints/func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en paths are timed here at the functional period with the scan ports' budget, which is
# stricter than the shift mode's 10 ns, so the flow needs no exception for them.
