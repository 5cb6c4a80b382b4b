# Start of every stage: settings, the previous stage's database, libraries and constraints
set project [file normalize [file join [file dirname [info script]] ../..]]
source $project/flow/settings.tcl
source $::env(ORFS_VARS)

read_db $::env(FLOW_INPUT)

# The standard cells come first, so that times are in ps and loads in fF.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {![info exists corners]} {
    set corners {slow}
}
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

# a constraint that matches nothing stops the flow
tee -variable sdc_messages [list read_sdc $::env(FLOW_SDC)]
if {[regexp {not found|no valid objects} $sdc_messages]} {
    error "constraints name objects that do not exist"
}

# wire parasitics
# The platform's clock wire estimate of 51 ohm/um is that of the lowest layers; the tree runs on M5.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

set block [ord::get_db_block]
if {[llength [$block getTrackGrids]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# An unconnected supply pin stops the flow, and so does an unconstrained endpoint once the chains are stitched.
proc check_supplies {} {
    set open 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are unconnected"
    }
}

proc check_constraints {} {
    tee -variable messages {check_setup -verbose}
    if {[string trim $messages] ne ""} {
        error "check_setup is not clean"
    }
}

proc save_stage {} {
    write_db $::env(FLOW_OUTPUT)
}
