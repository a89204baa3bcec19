# ----------------------------------------------------------------------------
# groute.tcl    global route of the top, judged before detailed routing
# ----------------------------------------------------------------------------

source flow/nemunas_wb/load.tcl

set ::clock_tree_built 1
load_top_stage 6_1_capture {SS FF}
set_routing_layers -signal $route_bottom_layer-$route_top_layer \
    -clock $route_clock_bottom-$route_top_layer
set hold_nets [get_nets -of_objects [get_ports $hold_nets_pattern]]
run_hook net_layers $hold_nets $hold_layers
# Nets that the repair changes here are estimated until they are routed
# again, with the values that setup repair takes ahead of routing
estimate_setup_wires
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_layer_adjustment

# An overflow stops the run here, ahead of detailed routing
global_route \
    -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $build_dir/6_2_congestion.rpt \
    -verbose

# Repair on the global routes
# The spine buses took about 290 ps more on their global routes than the
# plain estimate gave them; with setup repaired on longer wires ahead of
# routing the first global route still reads up to some 170 ps below the
# tree stage, so setup and hold are repaired again on the routes, and the
# changed nets are routed again. repair_design is left
# out here: it took the top's wires over the slices (M7) for nets that need
# sharper edges and added 65,000 buffers.
estimate_parasitics -global_routing
report_stage 6_2_groute_first
global_route -start_incremental
repair_timing -setup -setup_margin $repair_setup_margin -skip_pin_swap {*}[run_hook groute_repair setup]
untangle_scan_taps
# Inputs that the repair left behind a long way round get taps nearer the
# root, and the repair then goes on from there
untangle_late_taps
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair_setup_margin -skip_pin_swap {*}[run_hook groute_repair setup]
repair_timing -hold -hold_margin $groute_hold_margin -max_buffer_percent $repair_hold_buffer_percent \
    {*}[run_hook groute_repair hold]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_2_congestion_final.rpt
check_placement -verbose

# Timing on the global routes
estimate_parasitics -global_routing
report_stage 6_2_groute
save_stage 6_2_groute
