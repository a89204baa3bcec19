# ----------------------------------------------------------------------------
# shift.sdc    mode shift: scan shift at 100 MHz
# ----------------------------------------------------------------------------

set clk_period 10000
source constraints/wb_slice/clock.sdc

# Test mode is static on the tester
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts
set_case_analysis 1 [get_ports scan_en]

source constraints/wb_slice/drivers.sdc
source constraints/wb_slice/ports.sdc
