# ----------------------------------------------------------------------------
# abstract.tcl    LEF abstract of a placed or routed block
# ----------------------------------------------------------------------------

source flow/lib/setup.tcl

read_lef [env_value KIT_TECH_LEF]
foreach lef [concat [env_value KIT_CELL_LEFS] [env_value MACRO_LEFS]] {
    read_lef $lef
}
read_db [env_value FLOW_DB]

write_abstract_lef -bloat_occupied_layers [env_value FLOW_VIEW]
