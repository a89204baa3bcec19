# ----------------------------------------------------------------------------
# route.tcl    detailed route, antenna check and fill
# ----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/route.tcl

set ::clock_tree_built 1
load_stage 6_2_groute {SS FF}
set_routing_layers -signal $route_bottom_layer-$route_top_layer \
    -clock $route_clock_bottom-$route_top_layer

route_and_fill 6_3_route
save_routed 6_3_route
report_stage 6_3_route
