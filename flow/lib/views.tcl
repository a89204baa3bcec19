# ----------------------------------------------------------------------------
# views.tcl    timing model of a block at one corner
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, every view would take the slow
# clock-to-output.

source flow/lib/setup.tcl

# A routed block is timed on its propagated tree and extracted wires, a
# placed one on ideal clocks and estimates
set spef [env_value FLOW_SPEF none]
if {$spef ne "none"} {
    set ::clock_tree_built 1
}

set corner [env_value FLOW_CORNER]
read_kit $corner
read_db [env_value FLOW_DB]
read_constraints [env_value FLOW_VIEW_SDC]
if {$spef ne "none"} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${block_name}_[string tolower $corner] -cell_name $block_name \
    [env_value FLOW_VIEW]
