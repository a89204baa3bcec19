# ----------------------------------------------------------------------------
# eco.tcl    timing and slew ECO on the routed slice
# ----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl

set ::clock_tree_built 1
load_stage 6_3_route {SS FF}
set_routing_layers -signal $route_bottom_layer-$route_top_layer \
    -clock $route_clock_bottom-$route_top_layer

# The routed wires' parasitics come from the route stage's SPEF, because
# extraction in this session would drop the router's patches from the
# database that is saved below
read_spef $build_dir/6_3_route.spef

lassign [report_violations before] setup hold slews loads

if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $slews || $loads} {
    set before [cell_places master_name]

    remove_fillers
    global_route -start_incremental

    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap {*}[run_hook eco_repair setup]
    repair_timing -hold -hold_margin $eco_hold_margin {*}[run_hook eco_repair hold]

    legalize_changed $before master_name
    unroute_changed $before master_name

    global_route -end_incremental
    route_and_fill 6_final
}

save_routed 6_final
report_violations after
report_stage 6_final
