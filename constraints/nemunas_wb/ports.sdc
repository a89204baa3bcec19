# ----------------------------------------------------------------------------
# ports.sdc    drivers, loads and port budgets of the top
# ----------------------------------------------------------------------------
# Units: ps and fF. The mode file sets clk_period and shift first.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]

# In shift the tester takes 30% of the period of each port's clock
proc port_budget {delay period} {
    if {$::shift} {
        return [expr {0.3 * $period}]
    }
    return $delay
}

# ============================================================================
# clk: return streams (west)
# ============================================================================
set return_inputs [get_ports -filter "direction == input" ret_*]
set return_ready  [get_ports ret_*_ready]

set_input_delay {*}$core_side -max [port_budget 450 $clk_period] $return_inputs
set_input_delay {*}$core_side -min 0 $return_inputs
set_output_delay {*}$core_side -max [port_budget 450 $clk_period] $return_ready
set_output_delay {*}$core_side -min 0 $return_ready

# ============================================================================
# clk: ALU results and bank writes (north and south)
# ============================================================================
set alu_inputs   [get_ports alu_*]
set bank_outputs [get_ports bank_*]

set_input_delay {*}$core_side -max [port_budget 500 $clk_period] $alu_inputs
set_input_delay {*}$core_side -min 0 $alu_inputs
set_output_delay {*}$core_side -max [port_budget 400 $clk_period] $bank_outputs
set_output_delay {*}$core_side -min 0 $bank_outputs

# ============================================================================
# clk: releases and ALU hold (east)
# ============================================================================
set east_outputs [get_ports {rel_* hold_alu*}]

set_output_delay {*}$core_side -max [port_budget 550 $clk_period] $east_outputs
set_output_delay {*}$core_side -min 0 $east_outputs

# ============================================================================
# clk: scan
# ============================================================================
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_budget  [expr {0.3 * $clk_period}]

set_input_delay {*}$core_side -max $scan_budget $scan_inputs
set_input_delay {*}$core_side -min 0 $scan_inputs
set_output_delay {*}$core_side -max $scan_budget $scan_outputs
set_output_delay {*}$core_side -min 0 $scan_outputs

# The tester holds test_mode and scan_en through a shift burst
if {$shift} {
    set_input_delay {*}$core_side -max $scan_budget [get_ports {test_mode scan_en}]
    set_input_delay {*}$core_side -min 0 [get_ports {test_mode scan_en}]
}

# ============================================================================
# tck: TAP (east)
# ============================================================================
# While the test clock mux runs the TAP on clk (shift and capture), the
# tester times tms, tdi and tdo against clk. Against the stopped tck, with
# its latency of 0, every TAP input would need the whole depth of the core
# tree (about 600 ps at SS) in hold delay, more than capture's bound allows.
if {$tck_on_clk} {
    set tap_side $core_side
    set tap_period $clk_period
} else {
    set tap_side [at_mean_arrival tck]
    set tap_period $tck_period
}
set tap_inputs [get_ports {tms tdi}]

set_input_delay {*}$tap_side -max [port_budget 5000 $tap_period] $tap_inputs
set_input_delay {*}$tap_side -min 0 $tap_inputs
set_output_delay {*}$tap_side -max [port_budget 5000 $tap_period] [get_ports tdo]
set_output_delay {*}$tap_side -min 0 [get_ports tdo]
