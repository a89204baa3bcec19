# ----------------------------------------------------------------------------
# route.tcl    detailed route, antennas and fill of the top
# ----------------------------------------------------------------------------

source flow/nemunas_wb/load.tcl

set ::clock_tree_built 1
load_top_stage 6_2_groute {SS FF}
set_routing_layers -signal $route_bottom_layer-$route_top_layer \
    -clock $route_clock_bottom-$route_top_layer

detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -output_drc $build_dir/6_3_route_drc.rpt \
    -droute_end_iter $route_end_iterations \
    -verbose 1

# Antennas: the kit's LEF carries no antenna rules, so this only reports
check_antennas

# Fill every row gap, then join the fillers' rails
filler_placement $fill_cells
global_connect
check_placement -verbose

# Saved ahead of extraction, which drops the router's patches
save_stage 6_3_route def verilog

extract_wires $build_dir/6_3_route.spef
report_stage 6_3_route
