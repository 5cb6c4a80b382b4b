# Trial t13 probe: the preferred access points of every connected signal pin as the database holds
# them, then as pin_access computes them again in this session; both lists are written to FLOW_DIR.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
proc dump {file} {
    set channel [open $file w]
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
            set points {}
            foreach ap [$iterm getPrefAccessPoints] {
                lappend points "[join [$ap getPoint] ,],[[$ap getLayer] getName]"
            }
            puts $channel "[$inst getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName] [lsort $points]"
        }
    }
    close $channel
}
dump $::env(FLOW_DIR)/access_stored.txt
pin_access
dump $::env(FLOW_DIR)/access_computed.txt
write_db $::env(FLOW_OUTPUT)
