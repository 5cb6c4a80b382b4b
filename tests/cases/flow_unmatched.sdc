# Copy of the flow constraints with scan_en misspelt in one exception
source [file join [file dirname [info script]] ../../constraints/func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en only changes while the chains shift at 10 ns, so its paths get eleven functional cycles here
# and are held to the shift period by the shift constraints at sign-off.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_enable]
