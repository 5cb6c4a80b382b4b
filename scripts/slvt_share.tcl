# Share of SLVT standard cells by count
source [file join [file dirname [info script]] read_design.tcl]
source $::env(CHECK_TARGETS)

# Every standard cell counts, tie cells included, except taps, fill and decap, which carry no logic.
# The kit names the flavor at the end: _L (LVT), _R (RVT), _SL (SLVT).
set counts {L 0 R 0 SL 0}
set other 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        dict incr counts $flavor
    } else {
        incr other
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + $other}]
set share [expr {$total > 0 ? 100.0 * [dict get $counts SL] / $total : 0.0}]

puts [format "%s: %d standard cells, LVT %d, RVT %d, SLVT %d, other %d" $input $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $other]
puts [format "FIGURE slvt_pct %.2f" $share]
if {$total == 0 || $share > $slvt_max} {
    puts [format "FAIL SLVT share %.2f%%, at most %.1f%%" $share $slvt_max]
    exit 1
}
puts [format "PASS SLVT share %.2f%%, at most %.1f%%" $share $slvt_max]
