# ----------------------------------------------------------------------------
# top_views.sdc    timing views of the top, func mode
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
# The MBIST engines are idle. The flip-flop drives the complement
# on QN, so that pin takes the inverse.
set_case_analysis [expr {0 ^ [string match */QN [get_full_name $mbist_en_pin]]}] $mbist_en_pin

# Budgets without input drivers
# The timing model would add the driver of the clock port to every arc, and
# the chip's own cells drive these pins, so set_driving_cell is held off
# while the port constraints are read and then given back.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/nemunas_wb/ports.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

source constraints/nemunas_wb/crossings.sdc
