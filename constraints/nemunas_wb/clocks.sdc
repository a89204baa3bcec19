# ----------------------------------------------------------------------------
# clocks.sdc    core and test clocks, uncertainty and derates
# ----------------------------------------------------------------------------
# Units: ps and fF. The mode file sets clk_period and tck_on_clk before
# sourcing this file.

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Test clock
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]

# Test clock mux
set tck_registers [get_pins u_tap.*/CLK]
if {$tck_on_clk} {
    set deselected tck
} else {
    set deselected clk
}
# While test_mode is high, u_tck_mux hands clk to the tck domain. Synthesis
# builds the mux with a consensus term (clk and tck) through which timing
# would still pass the deselected clock, so that clock stops at the clock
# pins of the tck registers, which all stand in u_tap.
set_sense -type clock -stop_propagation -clocks [get_clocks $deselected] $tck_registers

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
