# ----------------------------------------------------------------------------
# route.tcl    detailed route, fill and save of a routed stage
# ----------------------------------------------------------------------------

# Detailed route, antennas and fill; the router's faults go to STAGE_drc.rpt
proc route_and_fill {stage} {
    detailed_route \
        -bottom_routing_layer $::route_bottom_layer \
        -top_routing_layer $::route_top_layer \
        -output_drc $::build_dir/${stage}_drc.rpt \
        -droute_end_iter $::route_end_iterations \
        -verbose 1

    # Antennas: the kit's LEF carries no antenna rules, so this only reports
    check_antennas

    # Fill every row gap, then join the fillers' rails
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
}

# The database is saved ahead of extraction, which drops the router's
# patches
proc save_routed {stage} {
    save_stage $stage def verilog
    extract_wires $::build_dir/$stage.spef
}
