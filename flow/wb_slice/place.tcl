# ----------------------------------------------------------------------------
# place.tcl    repair, detailed placement and placed timing
# ----------------------------------------------------------------------------

source flow/lib/setup.tcl

load_stage 4_global
set_routing_layers -signal $route_bottom_layer-$route_top_layer \
    -clock $route_clock_bottom-$route_top_layer

# Electrical repair on placed wires
estimate_parasitics -placement
repair_design
save_stage 5_1_repair

# Legal placement
detailed_placement
check_placement -verbose
check_supplies {VDD VSS}
check_macros $macro_master [list $macro_west_orient $macro_east_orient $macro_tag_orient]

# Timing at SS: scan flops, clock gates, derates and uncertainty from the SDC
estimate_parasitics -placement
report_stage 5_place
report_vt_share $slvt_max_share
save_stage 5_place def verilog
