# ----------------------------------------------------------------------------
# crossings.sdc    asynchronous inputs and clk/tck crossings
# ----------------------------------------------------------------------------
# Units: ps. The mode file sets tck_on_clk, which is 1 while the test clock
# mux clocks the tck domain from clk.

# Every crossing lands within one core period
set crossing_bound 1000

# ============================================================================
# Asynchronous resets
# ============================================================================
# rst_n only enters the synchronizer of u_reset_sync, and trst_n clears the
# tck registers at any time, so both are bounded and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# ============================================================================
# clk and tck
# ============================================================================
if {!$tck_on_clk} {
    # The clocks are asynchronous. Each crossing is a two-stage synchronizer
    # or the MBIST results, which the synchronized done qualifies, so it is
    # bounded and has no hold check.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
} else {
    # The TAP runs on clk, and the tester times tms, tdi and tdo against
    # clk too (ports.sdc). Those paths are bounded by the tester's budget
    # plus one core period and keep their hold check.
    set tap_bound [expr {[port_budget 5000 $tap_period] + $crossing_bound}]
    set_max_delay $tap_bound -ignore_clock_latency -from [get_ports {tms tdi}] -to [get_clocks clk]
    set_max_delay $tap_bound -ignore_clock_latency -from [get_clocks clk] -to [get_ports tdo]
}
