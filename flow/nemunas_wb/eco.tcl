# ----------------------------------------------------------------------------
# eco.tcl    timing ECO on the routed top, one mode a run
# ----------------------------------------------------------------------------
# Run once a mode, with FLOW_SDC naming the mode's constraints, from the
# stage FLOW_FROM to the stage FLOW_TO: the test modes first, for hold
# alone (FLOW_ECO_REPAIRS = hold), and func last, for setup, hold, the
# SLVT share and the edits that sign-off's reports name. Hold in shift and
# capture moved by up to 70 ps between the tree's repair and the routed
# database, and an ECO that timed func alone left it missed.

source flow/nemunas_wb/load.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl

set from_stage [env_value FLOW_FROM]
set to_stage   [env_value FLOW_TO]
set repairs    [env_value FLOW_ECO_REPAIRS "setup hold"]

# The test modes' rounds keep some hold in hand, because the func round
# behind them can take a little back: it took a shift path from +0.2 to
# -1.3 ps in flat timing.
set hold_margin $eco_hold_margin
if {[file rootname [file tail $flow_sdc]] in {shift capture}} {
    set hold_margin 3
}

set ::clock_tree_built 1
load_top_stage $from_stage {SS FF}
set_routing_layers -signal $route_bottom_layer-$route_top_layer \
    -clock $route_clock_bottom-$route_top_layer
set hold_nets [get_nets -of_objects [get_ports $hold_nets_pattern]]
run_hook net_layers $hold_nets $hold_layers

# The routed wires' parasitics come from the route stage's SPEF, because
# extraction in this session would drop the router's patches from the
# database that is saved below
read_spef $build_dir/$from_stage.spef

lassign [report_violations before] setup hold slews loads

# Only SLVT cells with this much setup slack (ps) go back to LVT
set swap_min_slack 100

# SLVT cells back to LVT in place, those with the most setup slack first,
# a group at a time while the worst slack stays at the margin, or where the
# repairs left it lower, at that slack; a group that takes it under is put
# back, and the recovery ends there
proc recover_threshold {target group} {
    set counted 0
    set total 0
    set slvt {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {[regexp {^(TAP|FILLER|DECAP)} $master] || $master eq $::slice_master} {
            continue
        }
        incr counted
        if {![regexp {^(.*_ASAP7_75t)_SL$} $master -> base]} {
            continue
        }
        incr total
        set slack 1e9
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set value [get_property $pin slack_max]
            if {$value ne "" && $value ne "INF" && $value < $slack} {
                set slack $value
            }
        }
        # A cell that this mode holds still (the MBIST enable's tree) has no
        # slack here, and a slower one broke the slew limit where it switches
        if {$slack == 1e9} {
            continue
        }
        # Near-critical cells stay: with the worst slack below the margin,
        # the guard below would not see them slow
        if {$slack < $::swap_min_slack} {
            continue
        }
        lappend slvt [list $slack [get_full_name $cell] $master ${base}_L]
    }
    set share [expr {double($total) / $counted}]
    puts [format "eco: %d of %d cells in SLVT (%.1f%%)" $total $counted [expr {100 * $share}]]

    set floor [expr {min($::eco_setup_margin, [worst_slack -max])}]
    set slvt [lsort -real -decreasing -index 0 $slvt]
    set swapped 0
    while {$share > $target && $swapped < [llength $slvt]} {
        set chunk [lrange $slvt $swapped [expr {$swapped + $group - 1}]]
        foreach entry $chunk {
            replace_cell [lindex $entry 1] [lindex $entry 3]
        }
        if {[worst_slack -max] < $floor} {
            foreach entry $chunk {
                replace_cell [lindex $entry 1] [lindex $entry 2]
            }
            break
        }
        incr swapped [llength $chunk]
        set share [expr {double($total - $swapped) / $counted}]
    }
    puts [format "eco: %d cells back to LVT, SLVT now %.1f%%" $swapped [expr {100 * $share}]]
}

# Input ports whose net reaches logic with no buffer between; a setup
# repair of a test mode can take a port buffer away
proc bare_inputs {} {
    set bare {}
    foreach port [all_inputs -no_clocks] {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
        if {[llength $loads] == 1} {
            set cell [get_property [get_cells -of_objects $loads] ref_name]
            if {[regexp {^(BUF|HB)} $cell]} {
                continue
            }
        }
        lappend bare [get_full_name $port]
    }
    return $bare
}

# Slew on the trees that every mode holds constant
# The flow's timing holds the test ports' and the MBIST enable's trees
# constant, so the repairs on the routes never see them, yet sign-off's slew
# limit holds there too: a 120 um spine hop behind a BUFx2 of the scan_en tree
# reached 363 ps against 320. With the case analysis freed, each driver on
# those trees goes up one buffer size at a time while a load of its net is
# over the kit's limit of 320 ps less the design repair's margin.
set held_slew_target [expr {320.0 * (1.0 - $repair_slew_margin / 100.0)}]
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc held_tree_nets {} {
    set todo [get_nets -of_objects [get_ports $::case_ports]]
    foreach pin [get_pins -of_objects [get_cells $::case_registers] -filter "direction == output"] {
        lappend todo [get_nets -of_objects $pin]
    }
    set nets {}
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        lappend nets $net
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                lappend todo {*}[get_nets -quiet -of_objects \
                    [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $nets
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# A larger driver loads its parent net more, so the trees are walked again
# until a pass changes nothing
proc repair_held_slews {} {
    free_case_analysis
    set resized 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set before $resized
        foreach net [held_tree_nets] {
            repair_net_slew $net resized
        }
        if {$resized == $before} {
            break
        }
    }
    puts "eco: $resized resizes on the held trees"
    read_constraints
    add_port_margins
}

proc repair_net_slew {net count_name} {
    upvar $count_name resized
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return
    }
    set cell [get_cells -of_objects $driver]
    while {[set slew [worst_load_slew $net]] > $::held_slew_target} {
        set master [get_property $cell ref_name]
        if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size flavour]} {
            puts [format "eco: %s (%s) drives %.1f ps, not a buffer" [get_full_name $cell] $master $slew]
            return
        }
        set next [expr {[lsearch -exact $::buffer_sizes $size] + 1}]
        if {$next == 0 || $next >= [llength $::buffer_sizes]} {
            puts [format "eco: %s (%s) drives %.1f ps, no larger buffer" [get_full_name $cell] $master $slew]
            return
        }
        set larger [lindex $::buffer_sizes $next]$flavour
        replace_cell [get_full_name $cell] $larger
        incr resized
        puts [format "eco: %s %s -> %s, %.1f -> %.1f ps" [get_full_name $cell] $master $larger \
            $slew [worst_load_slew $net]]
    }
}

set wants_setup [expr {"setup" in $repairs && $setup < $eco_setup_margin}]
set wants_hold  [expr {"hold" in $repairs && $hold < $hold_margin}]
set wants_power [expr {"power" in $repairs}]
set wants_edits [expr {"edits" in $repairs}]
if {$wants_setup || $wants_hold || $wants_power || $wants_edits} {
    # A threshold swap keeps the footprint, so it counts as no change
    set before [cell_places footprint]

    # The repairs of the tree and the routes took half of the top's cells
    # to SLVT, over the limit of 32%. Cells off the critical paths go back
    # to LVT in place, on the extracted wires: the two share each outline,
    # so no wire moves. Swapped behind the repairs, on the global routes of
    # the changed nets, the first group already read worse and none went.
    if {$wants_power} {
        recover_threshold $eco_slvt_target $eco_swap_group
    }

    # A buffer on every input port that lost its own
    if {$wants_edits} {
        foreach port [bare_inputs] {
            insert_buffer -net $port -buffer_cell $port_buffer_cell -buffer_name eco_port
            puts "eco: buffer on port $port"
        }
    }

    remove_fillers
    global_route -start_incremental

    # No repair_design here: on the routed top it buffered some 5,000 nets
    # over the slices for sharper edges, which no limit asks for, and the
    # router then took over ten minutes to clear the patch
    if {"setup" in $repairs} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap {*}[run_hook eco_repair setup]

        # The few-cell repair stops where a step gains less than it costs in
        # area: on the routed top it resized 424 cells and left -18.8 ps.
        # A whole repair follows, which is taken back if it ends worse.
        if {[worst_slack -max] < $eco_setup_margin} {
            repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
        }
    }
    repair_timing -hold -hold_margin $hold_margin {*}[run_hook eco_repair hold]

    # Drivers on the held trees up a size while a load is over the target
    if {$wants_edits} {
        repair_held_slews
    }

    legalize_changed $before footprint
    unroute_changed $before footprint

    global_route -end_incremental
    route_and_fill $to_stage
}

save_routed $to_stage
report_violations after
report_stage $to_stage
