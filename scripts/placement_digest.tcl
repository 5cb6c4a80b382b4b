# Digest of a database's placement: each instance with its master, origin, orientation and placement status,
# and each block pin with its layer and box, one line each, sorted; the SHA-256 of that text is the digest.
# DIGEST_INPUT names the database, DIGEST_LIST the file that receives the sorted lines.
# A rebuild compares its digest with the one in the release's run record; where they differ, the lists show where.
set input $::env(DIGEST_INPUT)
set list_file $::env(DIGEST_LIST)
if {![file exists $input]} {
    error "no database $input"
}
read_db $input
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$input holds no block"
}

set lines {}
set instances 0
foreach inst [$block getInsts] {
    lassign [$inst getOrigin] x y
    lappend lines [format "inst %s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] \
        $x $y [$inst getOrient] [$inst getPlacementStatus]]
    incr instances
}
set pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend lines [format "pin %s %s %d %d %d %d %s" [$bterm getName] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
            incr pins
        }
    }
}
if {$instances == 0 || $pins == 0} {
    error "$input has $instances instances and $pins pin shapes"
}

set channel [open $list_file w]
fconfigure $channel -translation lf -encoding utf-8
puts -nonewline $channel [join [lsort $lines] "\n"]
puts $channel ""
close $channel
set digest [lindex [exec sha256sum $list_file] 0]
puts "placement digest $digest ($instances instances, $pins pin shapes) of $input"
