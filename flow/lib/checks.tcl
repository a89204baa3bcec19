# ----------------------------------------------------------------------------
# checks.tcl    stage checks that stop a layout run
# ----------------------------------------------------------------------------

# Every timing endpoint constrained, every register clocked, no loop
proc check_constraints {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
    puts $report
    if {[regexp -nocase {warning|unconstrained|unclocked|loop} $report]} {
        error "check: the constraints leave gaps (check_setup above)"
    }
}

# Macros: inside the core, on the manufacturing grid, fixed, in an allowed
# orientation and apart from each other
proc check_macros {master_name orientations} {
    set core [[block] getCoreArea]
    set grid [expr {round(0.001 * [[block] getDbUnitsPerMicron])}]
    set boxes {}
    set faults {}
    foreach inst [macros_of $master_name] {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "check: illegal macros: [join $faults {; }]"
    }
    puts "check: [llength $boxes] macros legal"
}

# Supplies: every supply pin on a net and every supply net joined; before
# legal placement only the grid itself can be checked
proc check_supplies {nets {stage placed}} {
    global_connect
    set open_pins {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open_pins]} {
        error "check: [llength $open_pins] supply pins on no net, as [join [lrange $open_pins 0 4] {, }]"
    }
    foreach net $nets {
        if {$stage eq "placed"} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "check: supplies joined"
}
