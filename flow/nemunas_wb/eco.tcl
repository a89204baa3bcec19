# ----------------------------------------------------------------------------
# eco.tcl    timing and slew ECO on the routed top
# ----------------------------------------------------------------------------

source flow/nemunas_wb/load.tcl

set ::clock_tree_built 1
load_top_stage 6_3_route {SS FF}
set_routing_layers -signal $route_bottom_layer-$route_top_layer \
    -clock $route_clock_bottom-$route_top_layer
set hold_nets [get_nets -of_objects [get_ports $hold_nets_pattern]]
run_hook net_layers $hold_nets $hold_layers

# The routed wires' parasitics come from the route stage's SPEF, because
# extraction in this session would drop the router's patches from the
# database that is saved below
read_spef $build_dir/6_3_route.spef

proc violations {} {
    list [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]
}

lassign [violations] setup hold slews loads
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
    $setup $hold $slews $loads]

if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $slews || $loads} {
    # Cells and places before the edits
    set before [dict create]
    foreach inst [[block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental

    # No repair_design here: on the routed top it buffered some 5,000 nets
    # over the slices for sharper edges, which no limit asks for, and the
    # router then took over ten minutes to clear the patch
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap {*}[run_hook eco_repair setup]
    repair_timing -hold -hold_margin $eco_hold_margin {*}[run_hook eco_repair hold]

    # Only new and resized cells move in legalization
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net whose pins changed or moved are routed anew
    set touched [dict create]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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

    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer $route_top_layer \
        -output_drc $build_dir/6_final_drc.rpt \
        -droute_end_iter $route_end_iterations \
        -verbose 1
    check_antennas

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

# Saved ahead of extraction, which drops the router's patches
save_stage 6_final def verilog

extract_wires $build_dir/6_final.spef
lassign [violations] setup hold slews loads
puts [format "eco: after, setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
    $setup $hold $slews $loads]
report_stage 6_final
