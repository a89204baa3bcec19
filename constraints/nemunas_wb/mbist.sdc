# ----------------------------------------------------------------------------
# mbist.sdc    mode mbist: MBIST engines and macros
# ----------------------------------------------------------------------------

set clk_period 1000
set shift 0
set tck_on_clk 0
source constraints/nemunas_wb/clocks.sdc

# Test logic is off
set_case_analysis 0 [get_ports test_mode]
# Scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]
# mbist_en comes from one register in MBIST control
set mbist_en_pin [get_pins -of_objects [get_cells {u_mbist_ctrl.mbist_en$*}] -filter "direction == output"]
# The MBIST engines own the macros for the whole run. The flip-flop drives
# the complement on QN, so that pin takes the inverse.
set_case_analysis [expr {1 ^ [string match */QN [get_full_name $mbist_en_pin]]}] $mbist_en_pin

source constraints/nemunas_wb/ports.sdc
source constraints/nemunas_wb/crossings.sdc
