# Hand-off views of the final block: abstract and LVS netlist, the constraints of one mode, or the timing models of one mode and corner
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
# A model view is named after its mode and corner (func_slow, shift_fast and so on).
if {$view in {func shift}} {
    set corners {slow fast}
} else {
    lassign [split $view _] mode corner
    set corners [list $corner]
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

# The constraints pick the register nearest the mean clock arrival from the extracted clock tree.
# The timer keeps each net's reduced model once the SDC has asked for an arrival, so the loads that the SDC
# sets count only after the parasitics are read once more.
if {$view in {func shift}} {
    set ::clock_tree_built 1
    read_sdc constraints/$view.sdc
    write_sdc -no_timestamp $handoff/uwb_acq_$view.sdc
    exit
}

# Timing model of one mode and corner
# The model's arcs count from the edge at the clk pin, so the budgets are read against the clock
# (no reference register) and then replaced by zero delays at every port. No port gets a driving cell,
# which write_timing_model would count into every arc; clk and the inputs get the slews of the
# hand-off's convention instead (HANDOFF_CLOCK_SLEW, HANDOFF_INPUT_SLEW, in ps by corner).
proc set_driving_cell {args} {}
set ::clock_tree_built 0
read_sdc constraints/$mode.sdc
read_parasitics
set_propagated_clock [get_clocks clk]
set names {slow SS fast FF}
set corner_name [dict get $names $corner]
set clock_slew [dict get [string map {= " " , " "} $::env(HANDOFF_CLOCK_SLEW)] $corner_name]
set input_slew [dict get [string map {= " " , " "} $::env(HANDOFF_INPUT_SLEW)] $corner_name]
set_input_transition $clock_slew [get_ports clk]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk rst_n}} {
        lappend data_inputs $port
    }
}
set_input_transition $input_slew $data_inputs
set_input_delay -clock clk 0 $data_inputs
set_output_delay -clock clk 0 [all_outputs]
set_load 5 [all_outputs]
read_parasitics

set library uwb_acq_[expr {$mode eq "shift" ? "shift_" : ""}][string tolower $corner_name]
set model $handoff/$library.lib
write_timing_model -library_name $library -cell_name uwb_acq $model.full

# write_timing_model leaves set_timing_derate out: its arcs are the underated delays of the block's clock and
# data paths. Every arc is therefore taken from the derated timer here. Setup and hold come from the
# slack of each port against the clock edge at the pin, without the clock uncertainty, which stays
# the chip's. Clock to output is the late figure in the model and the early one in its _early copy,
# each table scaled by the derate and moved to the timer's figure at the 5 fF of the constraints.
set period [get_property [get_clocks clk] period]
# uncertainties and derates of the constraints
set setup_uncertainty 27
set hold_uncertainty 8
set derate_late 1.05
set derate_early 0.95
proc port_slack {port side edge} {
    set slack [get_property [get_ports $port] slack_${side}_$edge]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
        error "no $side path through port $port ($edge) for its model arc"
    }
    return $slack
}

proc load_value {indexes values load} {
    for {set i 0} {$i < [llength $indexes] - 1} {incr i} {
        set low [lindex $indexes $i]
        set high [lindex $indexes [expr {$i + 1}]]
        if {$load >= $low && $load <= $high} {
            set share [expr {($load - $low) / ($high - $low)}]
            return [expr {[lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
        }
    }
    error "load $load outside the table $indexes"
}

set input [open $model.full]
set lines [split [read $input] "\n"]
close $input
set late {}
set early {}
set pin ""
set type ""
set table ""
set index {}
set changed 0
set skip 0
foreach line $lines {
    # rst_n is asynchronous and bounded inside the block, so the model gives it no arc.
    if {$pin eq "rst_n" && ($skip || [regexp {^\s*timing\(\)} $line])} {
        incr skip [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    set early_line $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\)} $line -> table]} {
        set index {}
    } elseif {[regexp {index_1\("([^"]+)"\)} $line -> numbers]} {
        set index [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head numbers tail]} {
        set edge [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
        set values [split [string map {" " ""} $numbers] ,]
        switch -glob -- "$type/$table" {
            setup_rising/*_constraint {
                set value [expr {$period - $setup_uncertainty - [port_slack $pin max $edge]}]
                set line "$head[format %.5f $value]$tail"
                set early_line $line
                incr changed
            }
            hold_rising/*_constraint {
                set value [expr {-$hold_uncertainty - [port_slack $pin min $edge]}]
                set line "$head[format %.5f $value]$tail"
                set early_line $line
                incr changed
            }
            rising_edge/cell_* {
                set at_load [load_value $index $values 5]
                set timer_late [expr {$period - $setup_uncertainty - [port_slack $pin max $edge]}]
                set timer_early [expr {[port_slack $pin min $edge] + $hold_uncertainty}]
                set late_values {}
                set early_values {}
                foreach value $values {
                    lappend late_values [format %.5f [expr {$derate_late * ($value - $at_load) + $timer_late}]]
                    lappend early_values [format %.5f [expr {$derate_early * ($value - $at_load) + $timer_early}]]
                }
                set line "$head[join $late_values ,]$tail"
                set early_line "$head[join $early_values ,]$tail"
                incr changed
            }
            min_clock_tree_path/cell_* {
                set line "$head[format %.5f [expr {$derate_early * $numbers}]]$tail"
                set early_line $line
            }
            max_clock_tree_path/cell_* {
                set line "$head[format %.5f [expr {$derate_late * $numbers}]]$tail"
                set early_line $line
            }
        }
    }
    lappend late $line
    lappend early $early_line
}
puts "model $library: $changed tables from the derated timer"
if {$changed == 0} {
    error "no arc of the model was replaced"
}

# The tool writes the supply pins as plain inputs; they become supply pins at the corner's voltage.
proc finish_model {text name path} {
    regsub {library \([^)]*\)} $text "library ($name)" text
    regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
    regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text
    foreach {supply type} {VDD primary_power VSS primary_ground} {
        if {![regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text \
                "pg_pin(\"$supply\") {\n      voltage_name : \"$supply\";\n      pg_type : $type;\n    }" text]} {
            error "no pin $supply in the model"
        }
    }
    set output [open $path w]
    puts -nonewline $output $text
    close $output
}
finish_model [join $late "\n"] $library $model
finish_model [join $early "\n"] ${library}_early $handoff/${library}_early.lib
file delete $model.full
