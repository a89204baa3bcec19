# ----------------------------------------------------------------------------
# ports.sdc    port loads and budgets of the slice
# ----------------------------------------------------------------------------
# Units: ps and fF. The mode file sets clk_period before this file.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port takes at least 30% of the period, which binds only in shift
proc port_budget {delay} {
    expr {max($delay, 0.3 * $::clk_period)}
}

# Loads
set_load 5 [all_outputs]

# Budgets outside the slice
set data_inputs  [get_ports {in_valid in_data* in_mask* in_warp* in_reg* in_half in_ext*}]
set alu_inputs   [get_ports {alu_valid alu_addr* alu_mask* alu_data*}]
set bank_outputs [get_ports {bank_valid bank_addr* bank_mask* bank_data*}]
set release      [get_ports {rel_valid rel_warp* rel_reg* rel_overflow}]
set mbist_inputs [get_ports {mbist_en mbist_start mbist_hold}]
set mbist_status [get_ports {mbist_done mbist_fail*}]
set scan_inputs  [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports {scan_out*}]

# Ingress from the drop mux
set_input_delay {*}$outside -max [port_budget 600] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [port_budget 600] [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# ALU results and bank writes on the outer edge
# The ALU inputs hold against data 30 ps ahead of the mean clock. At the
# top they come from ports whose hold counts from the mean arrival, under
# a 5% derate on some 450 ps of tree, so the slice pads them itself and the
# port strips, which have no room, need no hold cells for them.
set_input_delay {*}$outside -max [port_budget 550] $alu_inputs
set_input_delay {*}$outside -min -30 $alu_inputs
set_output_delay {*}$outside -max [port_budget 450] $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# Releases and hold to the east column
set_output_delay {*}$outside -max [port_budget 600] $release
set_output_delay {*}$outside -min 0 $release
set_output_delay {*}$outside -max [port_budget 880] [get_ports hold_alu]
set_output_delay {*}$outside -min 0 [get_ports hold_alu]

# Configuration, reset and MBIST control
set_input_delay {*}$outside -max [port_budget 600] [get_ports cfg_hwm*]
set_input_delay {*}$outside -min 0 [get_ports cfg_hwm*]
set_input_delay {*}$outside -max [port_budget 500] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max [port_budget 600] $mbist_inputs
set_input_delay {*}$outside -min 0 $mbist_inputs
set_output_delay {*}$outside -max [port_budget 600] $mbist_status
set_output_delay {*}$outside -min 0 $mbist_status

# Scan ports
set_input_delay {*}$outside -max [port_budget 0] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [port_budget 0] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
