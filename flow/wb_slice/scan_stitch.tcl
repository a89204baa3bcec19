# ----------------------------------------------------------------------------
# scan_stitch.tcl    stitch scan flops into chains by location
# ----------------------------------------------------------------------------
# The flops are cut into equal vertical strips by x, one chain a strip, so
# that chain k lies under lane k with its scan ports. Each chain climbs the
# west half of its strip and comes back down the east half.

source flow/lib/scan.tcl

set scan_flops {}
foreach inst [[block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend scan_flops [list $inst $x $y]
    }
}
set flop_count [llength $scan_flops]
if {$flop_count < $scan_chains} {
    error "scan stitch: $flop_count scan flops for $scan_chains chains"
}
set scan_flops [lsort -integer -index 1 $scan_flops]

set chain_lengths {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $flop_count / $scan_chains}]
    set strip [lrange $scan_flops $first [expr {$last - 1}]]
    set first $last

    # Up the west half, down the east half
    set half [expr {[llength $strip] / 2}]
    set order [concat \
        [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
    set order [lmap entry $order {lindex $entry 0}]

    set last_net [chain_through [port_net "$scan_in_port\[$chain\]"] $order]
    end_chain $chain $last_net [lindex $order end]
    lappend chain_lengths [llength $order]
}

puts "scan stitch: $flop_count flops in $scan_chains chains of [join $chain_lengths { }]"
