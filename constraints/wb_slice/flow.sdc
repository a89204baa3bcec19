# ----------------------------------------------------------------------------
# flow.sdc    layout constraints, all modes at once
# ----------------------------------------------------------------------------
# Test mode, scan enable and MBIST enable stay free, so that placement and
# repair see the shift and MBIST paths at the functional period too.

set clk_period 1000
source constraints/wb_slice/clock.sdc

source constraints/wb_slice/drivers.sdc
source constraints/wb_slice/ports.sdc
