# ----------------------------------------------------------------------------
# laypnr_hooks.tcl    laypnr commands that the layout scripts call by hook
# ----------------------------------------------------------------------------

# After the constraints: time and repair as sign-off reads a placed block.
# The port budgets are fixed delays, not shares of the period.
proc hook_after_constraints {} {
    set_signoff_aim -placed
}

# At the end of a checked stage: the checks that decide the run's record
# (laypnr --run-record, recipe pnr_checked)
proc hook_end_checks {names} {
    check_run $names
}

# Routing layers of named nets, which the router and the repairs keep to
proc hook_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
