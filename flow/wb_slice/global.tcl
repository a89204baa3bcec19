# ----------------------------------------------------------------------------
# global.tcl    timing-driven global placement and scan stitch
# ----------------------------------------------------------------------------

source flow/lib/setup.tcl

load_stage 3_pdn
set_routing_layers -signal $route_bottom_layer-$route_top_layer \
    -clock $route_clock_bottom-$route_top_layer

# Target density: the cells' share of the rows, plus room for repair
set row_area 0.0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
lassign [netlist_area] cell_area macro_area
set density [expr {min(0.95, $cell_area / $row_area + $place_density_margin)}]
puts [format "global: cells %.1f um2 in %.1f um2 of rows, density %.3f" $cell_area $row_area $density]

global_placement -timing_driven -density $density -random_seed $place_seed

# Scan chains by location
source flow/wb_slice/scan_stitch.tcl

# Checks
check_macros $macro_master [list $macro_west_orient $macro_east_orient $macro_tag_orient]
check_supplies {VDD VSS} unplaced
check_constraints
run_hook end_checks {clocked timed}

estimate_parasitics -placement
report_stage 4_global
save_stage 4_global def verilog
