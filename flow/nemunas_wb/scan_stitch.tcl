# ----------------------------------------------------------------------------
# scan_stitch.tcl    top chains, head segments and lockup latches
# ----------------------------------------------------------------------------
# Slice chain c (slice c / 16, chain c % 16) runs from scan_in[c] through a
# segment of west-head flops and a lockup latch into its slice, whose
# scan_out pin keeps its port. The other flops of the top make chains 128
# to 135; chain 135 ends in the TAP's segment of the RTL.

source flow/lib/scan.tcl

set database [ord::get_db]

# ----------------------------------------------------------------------------
# Lengths
# ----------------------------------------------------------------------------

# Slice chains, from the slice's own stitch
set slice_lengths {}
set handle [open [env_value TOP_SLICE_STITCH_LOG]]
foreach line [split [read $handle] "\n"] {
    regexp {scan stitch: \d+ flops in \d+ chains of ([\d ]+)} $line -> slice_lengths
}
close $handle
set slice_lengths [string trim $slice_lengths]
if {[llength $slice_lengths] != $scan_slice_chains} {
    error "scan stitch: [llength $slice_lengths] slice chains in [env_value TOP_SLICE_STITCH_LOG]"
}

set slices [dict create]
foreach inst [macros_of $slice_master] {
    regexp $slice_pattern [$inst getName] -> index
    dict set slices $index $inst
}

# Scan flops with their place and region (head 0, none 1, east 2), and the
# rising-edge registers of the TAP's own segment
set head_flops {}
set other_flops {}
set tap_length 0
foreach inst [[block] getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock]} {
        continue
    }
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
        lassign [$inst getLocation] x y
        set group [$inst getGroup]
        set region [expr {$group eq "NULL" ? "" : [$group getName]}]
        if {$region eq "head"} {
            lappend head_flops [list $inst $x $y 0]
        } else {
            lappend other_flops [list $inst $x $y [expr {$region eq "east" ? 2 : 1}]]
        }
    } elseif {[$cell isSequential] && [string match $scan_tap_segment [$inst getName]]} {
        incr tap_length
    }
}

# Every chain near one mean length: the head segment makes up the slice
# chains, and the top chains share what is left
set slice_chain_count [expr {[dict size $slices] * $scan_slice_chains}]
set chain_count [expr {$slice_chain_count + $scan_top_chains}]
set flop_count [expr {[llength $head_flops] + [llength $other_flops]}]
set slice_sum [tcl::mathop::+ {*}$slice_lengths]
set mean_length [expr {double($flop_count + $tap_length + [dict size $slices] * $slice_sum) / $chain_count}]
set head_length [expr {round($mean_length - double($slice_sum) / $scan_slice_chains)}]
set top_total [expr {$flop_count - $slice_chain_count * $head_length + $tap_length}]
puts [format "scan stitch: %d scan flops, %d in the TAP's segment, mean length %.1f, head segments of %d" \
    $flop_count $tap_length $mean_length $head_length]

set lengths [dict create]
for {set chain 0} {$chain < $slice_chain_count} {incr chain} {
    dict set lengths $chain [expr {$head_length + [lindex $slice_lengths [expr {$chain % $scan_slice_chains}]]}]
}
for {set index 0} {$index < $scan_top_chains} {incr index} {
    set length [expr {$top_total / $scan_top_chains + ($index >= $scan_top_chains - $top_total % $scan_top_chains)}]
    dict set lengths [expr {$slice_chain_count + $index}] $length
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Head segments: the head's flops in one band a chain, north to south as
# the ports stand, each segment the band's western flops from west to east.
# The rest of each band goes to the top chains.
set head_flops [lsort -integer -decreasing -index 2 $head_flops]
set pool $other_flops
set orders [dict create]
for {set chain 0} {$chain < $slice_chain_count} {incr chain} {
    set first [expr {$chain * [llength $head_flops] / $slice_chain_count}]
    set last [expr {($chain + 1) * [llength $head_flops] / $slice_chain_count - 1}]
    set band [lsort -integer -index 1 [lrange $head_flops $first $last]]
    if {[llength $band] < $head_length} {
        error "scan stitch: band $chain holds [llength $band] flops, fewer than $head_length"
    }
    dict set orders $chain [lmap entry [lrange $band 0 [expr {$head_length - 1}]] {lindex $entry 0}]
    lappend pool {*}[lrange $band $head_length end]
}

# Top chains: the pool from west to east, cut in turn; within a chain the
# head's flops, then the free ones, then the east column's, north to south
set pool [lsort -integer -index 1 $pool]
set first 0
for {set index 0} {$index < $scan_top_chains} {incr index} {
    set chain [expr {$slice_chain_count + $index}]
    set own [dict get $lengths $chain]
    if {$chain == $scan_tap_chain} {
        set own [expr {$own - $tap_length}]
    }
    set piece [lrange $pool $first [expr {$first + $own - 1}]]
    incr first $own
    set piece [lsort -integer -index 3 [lsort -integer -decreasing -index 2 $piece]]
    dict set orders $chain [lmap entry $piece {lindex $entry 0}]
}
if {$first != [llength $pool]} {
    error "scan stitch: $first of [llength $pool] flops given to the top chains"
}

# A synchronizer's first stage goes straight ahead of its second, so that
# it feeds no other flop and ends no chain
dict for {chain order} $orders {
    foreach inst $order {
        set name [$inst getName]
        if {![string match *stage1* $name]} {
            continue
        }
        set partner [[block] findInst [string map {stage1 stage2} $name]]
        set at [lsearch -exact $order $partner]
        if {$partner eq "NULL" || $at < 0} {
            continue
        }
        set order [lsearch -all -inline -not -exact $order $inst]
        set order [linsert $order [lsearch -exact $order $partner] $inst]
    }
    if {[llength $order] > 1 && [string match *stage1* [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    dict set orders $chain $order
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

# The next cell's SI hangs on a buffer of its own behind a flop whose QN
# fans out widely. On the grant registers' nets, repair had buried the SI
# pin behind the buffer tree that crosses the spine (about 1.2 ns at SS),
# and the hold cells that shift needs on it then broke setup in func mode.
proc scan_source {inst} {
    set net [output_net $inst QN]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads < $::scan_isolate_fanout} {
        return $net
    }
    set name "scan_isolate_[incr ::scan_isolated]"
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::scan_isolate_buffer] $name]
    set isolated [odb::dbNet_create [block] "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $isolated
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $buffer
    }
    $buffer setDoNotTouch 1
    return $isolated
}
set scan_isolated 0

# The region whose box holds a point, for cells placed by hand
proc group_at {x y} {
    foreach group [[block] getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $group
            }
        }
    }
    return ""
}

set clock_net [[[block] findBTerm $scan_lockup_clock] getNet]
set lockup_master [$database findMaster $scan_lockup_cell]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]

# Slice chains
# The latch stands in the first row off the slice, under the slice's pin,
# in the drop band there
set latches {}
for {set chain 0} {$chain < $slice_chain_count} {incr chain} {
    set slice [dict get $slices [expr {$chain / $scan_slice_chains}]]
    set slice_pin [$slice findITerm "$scan_in_port\[[expr {$chain % $scan_slice_chains}]\]"]
    set in_net [port_net "$scan_in_port\[$chain\]"]
    if {[$slice_pin getNet] ne $in_net} {
        error "scan stitch: [$slice getName]/[[$slice_pin getMTerm] getName] is not on $scan_in_port\[$chain\]"
    }
    $slice_pin disconnect
    set last_net [chain_through $in_net [dict get $orders $chain] scan_source]

    set latch [odb::dbInst_create [block] $lockup_master "scan_lockup_$chain"]
    set latch_net [odb::dbNet_create [block] "scan_lockup_net_$chain"]
    [$latch findITerm D] connect $last_net
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q] connect $latch_net
    $slice_pin connect $latch_net

    set pin_box [$slice_pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set slice_box [$slice getBBox]
    set gap [expr {[dbu $slice_halo_y] + $row_height}]
    if {[$pin_box yMin] - [$slice_box yMin] < [$slice_box yMax] - [$pin_box yMax]} {
        set y [expr {[$slice_box yMin] - $gap - $row_height}]
    } else {
        set y [expr {[$slice_box yMax] + $gap}]
    }
    $latch setLocation [expr {$x - [$lockup_master getWidth] / 2}] $y
    $latch setPlacementStatus PLACED
    set group [group_at $x [expr {$y + $row_height / 2}]]
    if {$group ne ""} {
        $group addInst $latch
    }
    lappend latches $latch
}

# Top chains; chain 135 runs through the TAP's segment first
for {set chain $slice_chain_count} {$chain < $chain_count} {incr chain} {
    set in_net [port_net "$scan_in_port\[$chain\]"]
    set order [dict get $orders $chain]
    # The TAP's segment, which the RTL runs from this chain's ports, comes
    # first, so that a flop of the core tree launches the scan output. Its
    # last register hangs on the test clock mux, 124 ps after the mean
    # arrival of clk at SS in capture, over the bound for port registers.
    if {$chain == $scan_tap_chain} {
        set bterm [[block] findBTerm "$scan_out_port\[$chain\]"]
        set in_net [$bterm getNet]
        $bterm disconnect
        # Under the port's name, the netlist would join the old net to the
        # port, with two drivers
        $in_net rename "u_tap_scan_out_$chain"
        set out_net [odb::dbNet_create [block] "scan_out_net_$chain"]
        $bterm connect $out_net
        end_chain $chain [chain_through $in_net $order scan_source] [lindex $order end] $out_net
    } else {
        end_chain $chain [chain_through $in_net $order scan_source] [lindex $order end]
    }
}

# ----------------------------------------------------------------------------
# Report and hand-off
# ----------------------------------------------------------------------------

# Names as the netlist spells them, without the database's escapes
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

set total [tcl::mathop::+ {*}[dict values $lengths]]
set length_list [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}]
set shortest [tcl::mathfunc::min {*}$length_list]
set longest [tcl::mathfunc::max {*}$length_list]
puts [format "scan stitch: %d lockup latches, lengths %d to %d (within %.2f%% of %.1f)" [llength $latches] \
    $shortest $longest [expr {100.0 * ($longest - $shortest) / ($longest + $shortest)}] \
    [expr {($longest + $shortest) / 2.0}]]
puts "scan stitch: $total flops in $chain_count chains of $length_list"
puts "scan stitch: $scan_isolated SI taps on buffers of their own"

set report [open $build_dir/scan_chains.rpt w]
puts $report "Scan chains of $block_name: $chain_count chains, $total flops, lengths $shortest to $longest"
puts $report [format "Head segments of %d flops; lockup latches %s on %s, open while it is low" \
    $head_length $scan_lockup_cell $scan_lockup_clock]
puts $report ""
puts $report [format "%-6s %-14s %-15s %6s %6s  %-18s %-22s %s" chain in out top slice lockup "slice chain" length]
dict for {chain order} $orders {
    set lockup -
    set slice_chain -
    set slice_part 0
    if {$chain < $slice_chain_count} {
        set lockup "scan_lockup_$chain"
        set slice_chain "u_slice_[expr {$chain / $scan_slice_chains}] [expr {$chain % $scan_slice_chains}]"
        set slice_part [lindex $slice_lengths [expr {$chain % $scan_slice_chains}]]
    } elseif {$chain == $scan_tap_chain} {
        set slice_chain "u_tap segment"
        set slice_part $tap_length
    }
    puts $report [format "%-6d %-14s %-15s %6d %6d  %-18s %-22s %d" $chain "$scan_in_port\[$chain\]" \
        "$scan_out_port\[$chain\]" [llength $order] $slice_part $lockup $slice_chain [dict get $lengths $chain]]
}
puts $report ""
puts $report "Order, from the scan input"
dict for {chain order} $orders {
    puts $report "chain $chain"
    if {$chain == $scan_tap_chain} {
        puts $report "  u_tap ($tap_length registers of the RTL's segment)"
    }
    foreach inst $order {
        puts $report "  [plain_name $inst]"
    }
    if {$chain < $slice_chain_count} {
        puts $report "  scan_lockup_$chain (latch)"
        puts $report "  u_slice_[expr {$chain / $scan_slice_chains}]/$scan_in_port\[[expr {$chain % $scan_slice_chains}]\]"
    }
}
close $report

# Chain description for test: ports, segments in order, lengths and
# inversion (every scan flop passes its data on QN)
proc json_list {items} {
    return "\[[join [lmap item $items {format {"%s"} $item}] {, }]\]"
}
set description [open $build_dir/scan_chains.json w]
puts $description "\{"
puts $description "  \"design\": \"$block_name\","
puts $description "  \"clock\": \"$scan_lockup_clock\", \"edge\": \"rising\","
puts $description "  \"scan_enable\": \"$scan_enable_port\", \"hold\": \{\"test_mode\": 1, \"scan_enable\": 1\},"
puts $description "  \"chains\": \["
set entries {}
dict for {chain order} $orders {
    set segments [list "\{\"kind\": \"top\", \"flops\": [json_list [lmap inst $order {plain_name $inst}]]\}"]
    set inversions [llength $order]
    if {$chain < $slice_chain_count} {
        set slice_index [expr {$chain / $scan_slice_chains}]
        set slice_chain [expr {$chain % $scan_slice_chains}]
        lappend segments "\{\"kind\": \"lockup\", \"cell\": \"scan_lockup_$chain\", \"master\": \"$scan_lockup_cell\"\}"
        lappend segments "\{\"kind\": \"slice\", \"instance\": \"u_slice_$slice_index\", \"chain\": $slice_chain, \"length\": [lindex $slice_lengths $slice_chain]\}"
    } elseif {$chain == $scan_tap_chain} {
        set segments [linsert $segments 0 "\{\"kind\": \"rtl\", \"instance\": \"u_tap\", \"length\": $tap_length\}"]
    }
    lappend entries "    \{\"chain\": $chain, \"scan_in\": \"$scan_in_port\[$chain\]\", \"scan_out\": \"$scan_out_port\[$chain\]\", \"length\": [dict get $lengths $chain], \"top_inversions\": $inversions,\n      \"segments\": \[[join $segments {, }]\]\}"
}
puts $description [join $entries ",\n"]
puts $description "  \]"
puts $description "\}"
close $description
