# ----------------------------------------------------------------------------
# shift.sdc    mode shift: scan shift at 100 MHz
# ----------------------------------------------------------------------------

set clk_period 10000
set shift 1
set tck_on_clk 1
source constraints/nemunas_wb/clocks.sdc

# Test mode is static on the tester
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts
set_case_analysis 1 [get_ports scan_en]

source constraints/nemunas_wb/ports.sdc
source constraints/nemunas_wb/crossings.sdc
