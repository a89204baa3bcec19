# ----------------------------------------------------------------------------
# setup.tcl    layout settings of nemunas_wb, by stage
# ----------------------------------------------------------------------------
# Plain 'set NAME VALUE' lines, which scripts/check_top.py reads too.
# Lengths in um.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Slices: two rows of four about the spine, sized from the slice's own LEF
set slice_master            wb_slice
set slice_pattern           {^u_slice_([0-7])$}
set slice_columns           4
set slice_north_orient      R0
set slice_south_orient      MX
set slice_channel           4.0
set slice_channel_max       10.0

# Bands around the slices
set head_width              30.0
set east_width              12.0
set spine_height            76.0
set strip_height            2.7
set strip_empty_rows        2

# Slice origins on whole sites and M5 tracks (0.054 and 0.048 um)
set slice_x_grid            0.432

# Rows: none within this of a slice; pieces shorter than a tap's reach go,
# so the channels between slices keep no cells
set slice_halo_x            1.08
set slice_halo_y            0.54
set tap_distance            40.0
set tap_row_min_width       14.0

# Regions: the router in the west head; release registers, TAP and MBIST
# control in the east column; each slice's drop muxes in a band along its
# spine edge, which leaves the middle of the spine to the repeaters
set head_patterns           {u_router.*}
set east_patterns           {u_release.* u_tap.* u_mbist_ctrl.*}
set drop_band               8.1
set drop_segments           8

# Pins: ALU and bank ports on the layer of the slice pin below them,
# horizontal pair on the west and east edges. At 0.5 um deep, a port's
# inner end came within the end-of-line keep-out of the supply vias on the
# next rail (0.54 um); at 0.4 it ends between the rails.
set pin_horizontal_layers   {M4 M6}
set pin_depth               0.4
set pin_edge_margin         2.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M1 and M2 rails follow the rows; M5 straps tie them to M6 straps in the
# top's own bands. M7 straps cross the slices onto their M6 pins, and an
# M8 and M9 mesh carries both nets to the bumps. The M6 straps stand clear
# of the slices' halo at both spine edges; at an offset of 4 um the first
# VSS strap fell into it. M8 and M9 straps are at their layers' widest,
# each pitch the densest that their spacing allows. A net's M9 straps
# stand 25/3 um apart, so that its bumps (every 50 um) keep straps of their
# own net under their pads.
set pdn_rail_width          0.018
set pdn_m5_width            0.12
set pdn_m5_pitch            5.4
set pdn_m5_offset           2.0
set pdn_m6_width            0.288
set pdn_m6_pitch            20.0
set pdn_m6_offset           6.0
set pdn_m7_width            0.544
set pdn_m7_pitch            10.0
set pdn_m7_offset           1.0
set pdn_m8_width            2.0
set pdn_m8_pitch            6.25
set pdn_m8_offset           3.0
set pdn_m9_width            2.0
set pdn_m9_pitch            8.3333
set pdn_m9_offset           3.0

# Hot regions (specification, power grid): M6 pairs every 10 um over the
# rows outside the spine, where only the head, the channels and the east
# column take them; extra M6 straps of alternate nets every 2 um across
# the drop bands; and M5 straps at twice the density over the head
set pdn_rows_m6_pitch       10.0
set pdn_band_step           2.0
set pdn_head_m5_shift       1.35

# The top's M5 and M6 straps stop this far short of the slices. Ending at
# a slice's edge, they broke end-of-line rules against the wires into the
# slice's pins there.
set pdn_slice_halo          {1.0 0.54}

# Via cut pitches above M6, which the kit's rules need
set pdn_m6_m7_cut_pitch     {0.34 0.08}
set pdn_m8_m9_cut_pitch     0.114

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_bottom_layer      M2
set route_top_layer         M7
set route_clock_bottom      M4

# The slices' hold outputs run to the east edge on the upper horizontal pair
set hold_nets_pattern       hold_alu*
set hold_layers             M4-M6

# Global route: each layer's capacity kept back for the detailed router
set route_layer_adjustment  0.2
set route_congestion_iterations 100
set route_end_iterations    64

# Fillers only after routing; decaps carry M1 that can meet routed wires
set fill_cells              {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO: the slack it aims for on extracted wires, in ps
set eco_setup_margin        0
set eco_hold_margin         0

# SLVT share that the last ECO brings the top's cells down to, swapping this
# many cells at a time
set eco_slvt_target         0.28
set eco_swap_group          1000

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density           0.55
set place_seed              1

# Signal wires are estimated on these layers before routing
set estimate_signal_layers  {M2 M3 M4 M5}

# Setup repair before routing reads the signal wires' resistance and
# capacitance this many times the estimate (load.tcl, estimate_setup_wires)
set estimate_setup_r_factor 1.3
set estimate_setup_c_factor 1.45

# One buffer a port, small enough for the strips; repair sizes it up
set port_buffer_cell        BUFx2_ASAP7_75t_L

# Ports and the register pin that the flow's SDC holds by case analysis.
# The MBIST enable is held off in the mission modes, so its tree to the
# eight slices had no transition in the flow and was never repaired, while
# sign-off judges its slew in every mode.
set case_ports              {test_mode scan_en}
set case_registers          {u_mbist_ctrl.mbist_en$*}

# Input ports into the head and their extra hold in the flow, in ps
# (load.tcl, add_port_margins)
set flat_margin_ports       {ret_* scan_in*}
set flat_input_hold_margin  6

# Design repair keeps this share (percent) below the slew and capacitance
# limits
set repair_slew_margin      10
set repair_cap_margin       10

# Nets with more pins than this (the clocks before their trees) join no
# clusters when repair cells are given to the regions
set cluster_net_limit       1000

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 127 run through the slices, 16 a slice; 128 to 135 are the
# top's own, and 135 ends in the TAP's segment of the RTL
set scan_enable_port        scan_en
set scan_in_port            scan_in
set scan_out_port           scan_out
set scan_slice_chains       16
set scan_top_chains         8
set scan_tap_chain          135
set scan_out_buffer         BUFx2_ASAP7_75t_L

# TAP registers with an asynchronous reset, scanned by the RTL's own mux:
# they keep their cells, and the rising-edge ones count into chain 135
set scan_rtl_flops          {u_tap.regs* u_tap.tdo_q*}
set scan_tap_segment        u_tap.regs*

# Lockup latch ahead of each slice chain, open while clk is low
set scan_lockup_cell        DLLx1_ASAP7_75t_L
set scan_lockup_clock       clk

# Flops with at least this many loads feed the next SI through a buffer
set scan_isolate_fanout     16
set scan_isolate_buffer     BUFx2_ASAP7_75t_L

# After setup repair, an SI pin that sits this many buffers or more down a
# functional net gets a tap of its own (load.tcl, untangle_scan_taps)
set scan_untangle_steps     2

# Paths that still miss after repair on the global routes whose inputs get
# taps too (load.tcl, untangle_late_taps)
set late_tap_paths          200
set late_tap_paths_per_end  16
# A late input's tap comes from the first net from the root whose driver
# stands this close (um), or from none: the grant that feeds the idle
# register stands 51 um from its gate. A tap from the nearest driver
# instead put a BUFx2 155 um from a slice pin (383 ps of slew).
set late_tap_reach          60
# Tap buffer, and the nets it must lie up from the pin, as for scan taps
set late_tap_buffer         BUFx2_ASAP7_75t_L
set late_tap_steps          2

# A tap's source is the first net from the root whose driver stands this
# close to the flop (um)
set scan_tap_reach          40

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Skew and slew in ps at SS. The tree builder takes the slices' insertion
# delay from their timing views, so their clock pins are reached early.
set cts_root_buffer         BUFx12f_ASAP7_75t_L
set cts_buffers             {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew            30
set cts_max_slew            60

# Repair behind the tree, in ps, at SS and FF together
set repair_setup_margin     10
set repair_hold_margin      5
set repair_hold_buffer_percent 20

# Each return-stream input feeds two skid entries, and both need 30 to
# 50 ps of hold at FF against the mean arrival. The delay that both need
# goes once at the fork behind the port's buffer, before hold repair pads
# each entry alone.
set hold_fork_ports         {ret_*}
set hold_fork_cell          HB4xp67_ASAP7_75t_L
set hold_fork_passes        4

# On global routes hold is repaired to no margin. With the tree's 5 ps, it
# padded some 6,500 port ends that met hold narrowly, in the port strips,
# and the strips' setup paths then took detours; the ECO pads what the
# routed wires leave short.
set groute_hold_margin      0
