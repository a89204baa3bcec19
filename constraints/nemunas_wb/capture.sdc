# ----------------------------------------------------------------------------
# capture.sdc    mode capture: at-speed scan capture
# ----------------------------------------------------------------------------

set clk_period 1000
set shift 0
set tck_on_clk 1
source constraints/nemunas_wb/clocks.sdc

# Test mode is static on the tester
set_case_analysis 1 [get_ports test_mode]
# Scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]

source constraints/nemunas_wb/ports.sdc
source constraints/nemunas_wb/crossings.sdc
