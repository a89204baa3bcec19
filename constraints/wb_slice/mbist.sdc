# ----------------------------------------------------------------------------
# mbist.sdc    mode mbist: MBIST engine and macros
# ----------------------------------------------------------------------------

set clk_period 1000
source constraints/wb_slice/clock.sdc

# MBIST runs in mission mode
set_case_analysis 0 [get_ports test_mode]
# Scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]
# The engine owns the macros for the whole run
set_case_analysis 1 [get_ports mbist_en]

source constraints/wb_slice/drivers.sdc
source constraints/wb_slice/ports.sdc
