# ----------------------------------------------------------------------------
# load.tcl    kit, slice views and saved stages of the top
# ----------------------------------------------------------------------------

source flow/lib/setup.tcl

proc read_slice_views {corner} {
    read_lef [env_value TOP_SLICE_LEF]
    read_liberty [env_value TOP_SLICE_LIB_$corner]
}

proc load_top_stage {stage} {
    read_kit $::flow_corner
    read_liberty [env_value TOP_SLICE_LIB_$::flow_corner]
    read_db $::build_dir/$stage.odb
    read_constraints
}
