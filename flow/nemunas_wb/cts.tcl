# ----------------------------------------------------------------------------
# cts.tcl    clock trees of the top and repair at SS and FF
# ----------------------------------------------------------------------------

source flow/nemunas_wb/load.tcl

load_top_stage 4_place {SS FF}
set_routing_layers -signal $route_bottom_layer-$route_top_layer \
    -clock $route_clock_bottom-$route_top_layer
run_hook net_layers [get_nets -of_objects [get_ports $hold_nets_pattern]] $hold_layers

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The regions held the units in place through placement. Left standing,
# they keep the tree's buffers out of the west head and the east column,
# whose registers then hang on long wires from the spine (207 ps of skew),
# so they go before the tree is built.
foreach group [[block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[block] getRegions] {
    odb::dbRegion_destroy $region
}

# The builder reads each slice's insertion delay from its view
# (max_clock_tree_path) and balances the slices' clk pins that much ahead
# of the top's registers
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    {*}[run_hook cts_limits $cts_max_skew $cts_max_slew]
detailed_placement
save_stage 6_1_tree

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

# Port delays now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
add_port_margins
estimate_top_wires
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1 > $build_dir/6_1_latency.rpt

free_case_analysis
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
read_constraints
add_port_margins
estimate_setup_wires
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -skip_pin_swap
untangle_scan_taps
detailed_placement
pad_port_forks $hold_fork_ports $hold_fork_cell $hold_fork_passes $repair_hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_hold_buffer_percent \
    {*}[run_hook tree_repair hold]
detailed_placement
check_placement -verbose
check_supplies {VDD VSS}

# Checks
estimate_parasitics -placement
report_stage 6_1_cts
report_clock_skew -digits 1
save_stage 6_1_cts def verilog
