# Flow settings with a square core, which the floorplan check must refuse
source flow/settings.tcl
set core_aspect 1.0
