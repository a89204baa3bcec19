# ----------------------------------------------------------------------------
# clock.sdc    core clock, uncertainty and derates of the slice
# ----------------------------------------------------------------------------
# Units: ps and fF. The mode file sets clk_period before sourcing this file.

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macro has a typical view only (its slow and fast views are
# scaled from it), so its arcs carry 10% on top of the cell derate.
set_timing_derate -early 0.85 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.15 -cell_delay [get_lib_cells */fakeregfile_64x64]
