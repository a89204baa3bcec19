# ----------------------------------------------------------------------------
# load.tcl    kit, slice views and saved stages of the top
# ----------------------------------------------------------------------------

source flow/lib/setup.tcl

proc read_slice_views {corner} {
    read_lef [env_value TOP_SLICE_LEF]
    read_liberty [env_value TOP_SLICE_LIB_$corner]
}

# One corner, or several named ss, tt or ff for the repairs that must see
# slow setup and fast hold at once
proc load_top_stage {stage {corners ""}} {
    if {$corners eq ""} {
        set corners $::flow_corner
    }
    if {[llength $corners] > 1} {
        read_kit_corners $corners
        foreach corner $corners {
            read_liberty -corner [string tolower $corner] [env_value TOP_SLICE_LIB_$corner]
        }
    } else {
        read_kit $corners
        read_liberty [env_value TOP_SLICE_LIB_$corners]
    }
    read_db $::build_dir/$stage.odb
    read_constraints
    estimate_top_wires
}

# Design repair must see every net switch, the test ports' and the MBIST
# enable's too; read_constraints holds them again
proc free_case_analysis {} {
    unset_case_analysis [get_ports $::case_ports]
    foreach pin [get_pins -of_objects [get_cells $::case_registers] -filter "direction == output"] {
        catch {unset_case_analysis $pin}
    }
}

# Wire values for the top's estimates
# The spine's buses take M2 as much as M4 where the spine is busy, and
# repairs on the mid-stack value alone (M4 and M5) left them about 300 ps
# short on their global routes, so the top estimates its signals on M2 to
# M5.
proc estimate_top_wires {} {
    set_wire_rc -signal -layers $::estimate_signal_layers
}
