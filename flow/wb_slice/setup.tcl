# ----------------------------------------------------------------------------
# setup.tcl    layout settings of wb_slice, by stage
# ----------------------------------------------------------------------------
# Plain 'set NAME VALUE' lines, which scripts/check_floorplan.py reads too.
# Lengths in um.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline: cells and macros of the synthesized netlist over the core
set floorplan_utilization   0.56
set floorplan_aspect        2.0
set floorplan_core_margin   1.08

# Macro row across the middle. Pin channels take what the row leaves, up to
# 10 um; under 6 um the 288 pins of a pair could not leave their channel.
# Macro backs stand 1.08 um apart where they meet. Flush, a core over 117 um
# wide (96 tracker entries) pushes data macros 2 and 5 more than a lane off
# their lanes; the gap draws them 0.43 um inward.
set macro_master            fakeregfile_64x64
set macro_data_pattern      {u_buffer[./]u_sram_d([0-7])[./]u_macro}
set macro_tag_pattern       {u_buffer[./]u_sram_tag[./]u_macro}
set macro_pin_channel_max   10.0
set macro_pin_channel_min   6.0
set macro_back_gap          1.08
set macro_west_orient       R180
set macro_east_orient       MX
set macro_tag_orient        MX
set macro_row_halo          0.54
set macro_side_halo         0.5

# Lanes run west to east, 32 bits each
set lane_count              16
set lane_bits               32

# Pins: vertical layers on the north and south edges
set pin_layers              {M3 M5}
set pin_corner_keepout      1.0

# Well taps: each cell within 20 um of one in its row, against the 30 um rule
set tap_distance            40.0
set tap_row_min_width       14.0

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

# Corner ratios of scripts/macro_views.py. The kit's view is typical only;
# the slow and fast views scale its delays, transitions and checks by the
# geometric mean, over the whole tables, of the LVT DFFHQNx1 CLK-to-QN and
# INVx2 delays at SS or FF over TT. The 10% typical-view derate stays on top.
set macro_ss_ratio          1.4018
set macro_ff_ratio          0.7381

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains             16
set scan_enable_port        scan_en
set scan_in_port            scan_in
set scan_out_port           scan_out
set scan_out_buffer         BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M1 and M2 rails follow the cell rows. M5 straps run north-south across the
# macros' M4 supply pins, close enough that every 8.36 um macro gets a full
# VDD and VSS pair; M6 straps run east-west and become the block's pins.
set pdn_rail_width          0.018
set pdn_m5_width            0.12
set pdn_m5_pitch            4.32
set pdn_m5_offset           0.3
set pdn_m6_width            0.288
set pdn_m6_pitch            5.4
set pdn_m6_offset           0.5
set pdn_pin_layer           M6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_bottom_layer      M2
set route_top_layer         M6
set route_clock_bottom      M4

# Global route: each layer's capacity kept back for the detailed router
set route_layer_adjustment  0.2
set route_congestion_iterations 100
set route_end_iterations    64

# Fillers only after routing; decaps carry M1 that can meet routed wires
set fill_cells              {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO: the slack it aims for on extracted wires, in ps
set eco_setup_margin        0
set eco_hold_margin         0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density_margin    0.10
set place_seed              1
set slvt_max_share          0.32

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Skew and slew in ps at SS. The slew leaves room under the 60 ps that
# sign-off allows at TT, and the skew keeps port registers near the mean.
set cts_root_buffer         BUFx12f_ASAP7_75t_L
set cts_buffers             {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew            30
set cts_max_slew            60
set macro_clock_pin_names   {rclk wclk}
set cts_early_registers     {hold_alu_n$_DFF_P_}
set cts_early_buffer        BUFx2_ASAP7_75t_L

# Repair behind the tree, in ps, at SS and FF together. Every input that
# reaches a register directly needs about 45 ps of hold at SS (derates on
# 160 ps of latency, uncertainty and the flop's hold time), so hold repair
# may add buffers up to 40% of the cell count.
set repair_setup_margin     10
set repair_hold_margin      5
set repair_hold_buffer_percent 40
set port_buffer_cell        BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Placed utilization above this leaves too little room for the clock tree
# and the hold buffers at the macro inputs
set check_utilization_max   0.70
