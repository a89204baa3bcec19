# ----------------------------------------------------------------------------
# cts_mode.tcl    hold repair of one test mode behind the tree
# ----------------------------------------------------------------------------
# Run once a mode, with FLOW_SDC naming the mode's constraints: the flow's
# own SDC holds scan_en and test_mode low, so the shift paths and the TAP
# on clk get no hold repair there.

source flow/nemunas_wb/load.tcl

set from_stage [env_value FLOW_FROM]
set to_stage   [env_value FLOW_TO]

set ::clock_tree_built 1
load_top_stage $from_stage {SS FF}
set_routing_layers -signal $route_bottom_layer-$route_top_layer \
    -clock $route_clock_bottom-$route_top_layer
run_hook net_layers [get_nets -of_objects [get_ports $hold_nets_pattern]] $hold_layers

estimate_setup_wires
estimate_parasitics -placement
report_stage ${to_stage}_before

# In capture the TAP's inputs need about 500 ps of hold delay against the
# core tree, under a bound of one core period: setup is repaired after hold,
# so that the hold cells are sized back within the bound
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_hold_buffer_percent \
    {*}[run_hook tree_repair hold]
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin 0 -max_buffer_percent $repair_hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $to_stage
save_stage $to_stage def verilog
