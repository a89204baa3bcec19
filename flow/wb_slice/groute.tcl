# ----------------------------------------------------------------------------
# groute.tcl    global route of the slice, judged before detailed routing
# ----------------------------------------------------------------------------

source flow/lib/setup.tcl

set ::clock_tree_built 1
load_stage 6_1_cts {SS FF}
set_routing_layers -signal $route_bottom_layer-$route_top_layer \
    -clock $route_clock_bottom-$route_top_layer
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_layer_adjustment

# An overflow stops the run here, ahead of detailed routing
global_route \
    -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $build_dir/6_2_congestion.rpt \
    -verbose

# Timing on the global routes
estimate_parasitics -global_routing
report_stage 6_2_groute
save_stage 6_2_groute
