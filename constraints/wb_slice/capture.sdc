# ----------------------------------------------------------------------------
# capture.sdc    mode capture: at-speed scan capture
# ----------------------------------------------------------------------------

set clk_period 1000
source constraints/wb_slice/clock.sdc

# Test mode is static on the tester
set_case_analysis 1 [get_ports test_mode]
# Scan flops capture functional data
set_case_analysis 0 [get_ports scan_en]

source constraints/wb_slice/drivers.sdc
source constraints/wb_slice/ports.sdc
