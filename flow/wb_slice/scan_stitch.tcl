# ----------------------------------------------------------------------------
# scan_stitch.tcl    stitch scan flops into chains by location
# ----------------------------------------------------------------------------
# The flops are cut into equal vertical strips by x, one chain a strip, so
# that chain k lies under lane k with its scan ports. Each chain climbs the
# west half of its strip and comes back down the east half.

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

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL: drop their drivers and any tie
# cell that is left without loads
proc drop_drivers {net} {
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend inputs [$pin getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
    }
    foreach input $inputs {
        set loads 0
        set drivers {}
        foreach iterm [$input getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {$loads == 0 && [llength [$input getBTerms]] == 0} {
            foreach driver $drivers {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $input
        }
    }
}

set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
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

    set previous [port_net "$scan_in_port\[$chain\]"]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    set out_net [port_net "$scan_out_port\[$chain\]"]
    drop_drivers $out_net
    set tail [lindex $order end 0]
    set buffer [odb::dbInst_create [block] $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$tail getLocation]
    $buffer setPlacementStatus PLACED
    lappend chain_lengths [llength $order]
}

puts "scan stitch: $flop_count flops in $scan_chains chains of [join $chain_lengths { }]"
