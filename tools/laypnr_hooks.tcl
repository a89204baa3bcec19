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

# Limits of the clock tree builder: all skew (routing's share included) and
# the slew at register clock pins, in the library's time unit
proc hook_cts_limits {skew slew} {
    return [list -max_skew $skew -max_slew $slew]
}

# Hold repair on global routes pads only the ends that miss. By default it
# also pads ends that meet hold narrowly: with one end missing by 0.01 ps it
# added 5,937 buffers, 5,159 of them in the port strips. Setup repair there
# changes few cells at a time, each step timed: the whole repair was taken
# back (RSZ-9930) after small changes upstream, and on one such database
# -few_cells took the worst slack from -455 to -193 ps. It also sizes only:
# where it took a buffering step it put in some 9,000 buffers, and the
# nets it changed read -213 ps once routed again, while a repair that
# only sized cells took the same routes from -201 to -26 ps.
proc hook_groute_repair {kind} {
    if {$kind eq "hold"} {
        return -hold_missed_only
    }
    return {-few_cells -skip_buffering -skip_buffer_removal}
}

# Repair options of an ECO on a routed database: setup repair changes few
# cells at a time, and hold repair pads only the ends that miss
proc hook_eco_repair {kind} {
    if {$kind eq "setup"} {
        return -few_cells
    }
    return -hold_missed_only
}

# Hold repair behind the tree pads only the ends that miss the margin: by
# default it also padded some 3,000 scan hops that met it narrowly
proc hook_tree_repair {kind} {
    return -hold_missed_only
}
