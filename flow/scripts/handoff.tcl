# Hand-off views of the final block: abstract and LVS netlist, the constraints of one mode, or the timing model of one corner
source $::env(ORFS_VARS)
set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $handoff/uwb_acq.lef.full

    # Signals may use M1 to M7 and the grid puts M8 straps over the macros and M8 pads under every M9 strap,
    # so the abstract blocks M1 to M8 over the whole die and leaves M9 to the supply pins.
    # The tool also blocks the implant layers and M9, so its OBS section is replaced.
    set die [$block getDieArea]
    set die_box [format "0 0 %g %g" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set obstructions "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        append obstructions "    LAYER $layer ;\n     RECT  $die_box ;\n"
    }
    append obstructions "  END\n"

    set input [open $handoff/uwb_acq.lef.full]
    set text [read $input]
    close $input
    if {![regsub {  OBS\n.*?\n  END\n} $text $obstructions text]} {
        error "no OBS section in the abstract"
    }
    set output [open $handoff/uwb_acq.lef w]
    puts -nonewline $output $text
    close $output
    file delete $handoff/uwb_acq.lef.full

    # Taps and fill stay in, since LVS compares every cell of the layout.
    write_verilog -include_pwr_gnd $handoff/uwb_acq_lvs.v
    exit
}

# Liberty of the corners that the view needs, standard cells first, so that times are in ps and loads in fF
switch $view {
    func - shift { set corners {slow fast} }
    slow - fast { set corners [list $view] }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {[llength $corners] == 1} {
    foreach lib $::env([string toupper $corners]_LIB_FILES) {
        read_liberty $lib
    }
} else {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
}

# sign-off's own extraction of each corner
set parasitics {slow SS fast FF}
proc read_parasitics {} {
    foreach corner $::corners {
        set spef [file join $::env(HANDOFF_PARASITICS) [dict get $::parasitics $corner].spef]
        if {[llength $::corners] == 1} {
            read_spef $spef
        } else {
            read_spef -corner $corner $spef
        }
    }
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

# A model leaves the port drivers out, since write_timing_model would count the clock port's driver into every arc.
if {$view in {slow fast}} {
    proc set_driving_cell {args} {}
}

# The constraints pick the register nearest the mean clock arrival from the extracted clock tree.
# The timer keeps each net's reduced model once the SDC has asked for an arrival, so the loads that the SDC
# sets count only after the parasitics are read once more.
set ::clock_tree_built 1
if {$view in {func shift}} {
    read_sdc constraints/$view.sdc
    write_sdc -no_timestamp $handoff/uwb_acq_$view.sdc
    exit
}
read_sdc constraints/func.sdc
read_parasitics

set names {slow ss fast ff}
set model $handoff/uwb_acq_[dict get $names $view].lib
write_timing_model -library_name uwb_acq_[dict get $names $view] -cell_name uwb_acq $model.full

# The tool writes the supply pins as plain inputs; they become supply pins at the corner's voltage.
set input [open $model.full]
set text [read $input]
close $input
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
    if {![regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text \
            "pg_pin(\"$supply\") {\n      voltage_name : \"$supply\";\n      pg_type : $type;\n    }" text]} {
        error "no pin $supply in the model"
    }
}
set output [open $model w]
puts -nonewline $output $text
close $output
file delete $model.full
