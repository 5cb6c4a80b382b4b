# Wire and via parasitics fitted to the extraction of r3, written by scripts/wire_rc_fit.py
# (kOhm and fF per um, kOhm a via)
# no routed wire on M1, so the platform's value stays
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1.00000E-10
set_layer_rc -layer M2 -resistance 3.02232E-02 -capacitance 1.61876E-01
set_layer_rc -layer M3 -resistance 3.14260E-02 -capacitance 1.47615E-01
set_layer_rc -layer M4 -resistance 1.80024E-02 -capacitance 1.60072E-01
set_layer_rc -layer M5 -resistance 1.89835E-02 -capacitance 1.58865E-01
set_layer_rc -layer M6 -resistance 1.18709E-02 -capacitance 1.50935E-01
set_layer_rc -layer M7 -resistance 1.25110E-02 -capacitance 1.42830E-01
set_layer_rc -via V1 -resistance 1.73841E-02
set_layer_rc -via V2 -resistance 1.75878E-02
set_layer_rc -via V3 -resistance 1.77952E-02
set_layer_rc -via V4 -resistance 1.21683E-02
set_layer_rc -via V5 -resistance 1.22078E-02
set_layer_rc -via V6 -resistance 8.43566E-03

# placement estimate: the layers weighted by the signal nets' length on them
set_wire_rc -signal -resistance 2.44803E-02 -capacitance 1.55764E-01
