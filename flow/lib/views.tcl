# ----------------------------------------------------------------------------
# views.tcl    timing model of a placed block at one corner
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, every view would take the slow
# clock-to-output.

source flow/lib/setup.tcl

set corner [env_value FLOW_CORNER]
read_kit $corner
read_db [env_value FLOW_DB]
read_constraints [env_value FLOW_VIEW_SDC]
estimate_parasitics -placement

write_timing_model -library_name ${block_name}_[string tolower $corner] -cell_name $block_name \
    [env_value FLOW_VIEW]
