# ----------------------------------------------------------------------------
# views.sdc    mode views: timing views for the top
# ----------------------------------------------------------------------------
# Functional mode without input drivers, because the top's cells drive the
# block's pins in its own timing.

set clk_period 1000
source constraints/wb_slice/clock.sdc

# Test logic is off in mission mode
set_case_analysis 0 [get_ports test_mode]
# Scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]
# The datapath owns the macros
set_case_analysis 0 [get_ports mbist_en]

source constraints/wb_slice/ports.sdc
