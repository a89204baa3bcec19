# ----------------------------------------------------------------------------
# laypnr_hooks.tcl    laypnr commands that the layout scripts call by hook
# ----------------------------------------------------------------------------

# After the constraints: time and repair as sign-off reads a placed block.
# The port budgets are fixed delays, not shares of the period.
proc hook_after_constraints {} {
    set_signoff_aim -placed
}
