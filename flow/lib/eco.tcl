# ----------------------------------------------------------------------------
# eco.tcl    bookkeeping of an ECO on a routed database
# ----------------------------------------------------------------------------

proc report_violations {when} {
    set found [list [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    puts [format "eco: %s, setup %.1f ps, hold %.1f ps, %d slew and %d load violations" $when {*}$found]
    return $found
}

# Cell kinds: the master, or its footprint, the master without the
# threshold flavour, whose layouts share one outline and pins
proc master_name {inst} {
    [$inst getMaster] getName
}

proc footprint {inst} {
    regsub {_(SL|L|R)$} [[$inst getMaster] getName] {} name
    return $name
}

# Every instance's kind (by the command KIND) and place, by name
proc cell_places {kind} {
    set places [dict create]
    foreach inst [[block] getInsts] {
        dict set places [$inst getName] [list [$kind $inst] {*}[$inst getLocation]]
    }
    return $places
}

# Only new cells and cells of another kind move in legalization
proc legalize_changed {before kind} {
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [lindex [dict get $before $name] 0] eq [$kind $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net whose pins changed or moved go, to be routed anew
proc unroute_changed {before kind} {
    set touched [dict create]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set now [list [$kind $inst] {*}[$inst getLocation]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"
}
