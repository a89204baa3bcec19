# ----------------------------------------------------------------------------
# extract.tcl    parasitics of a routed block by the kit's extraction rules
# ----------------------------------------------------------------------------
# Reads the routed DEF with the kit's and the macros' LEFs and writes the
# SPEF EXTRACT_SPEF. The wires take the kit's rules file, and the vias the
# kit's per-cut resistances from its wire values (setRC), which the rules
# file does not hold. One set of rules serves every corner.

source flow/lib/env.tcl

read_lef [env_value KIT_TECH_LEF]
foreach lef [concat [env_value KIT_CELL_LEFS] [env_value MACRO_LEFS]] {
    read_lef $lef
}
# The wire values are in the libraries' units (kilohms), so a library is
# read first
foreach lib [env_value KIT_LIBS_SS] {
    read_liberty $lib
}
read_def [env_value EXTRACT_DEF]
source [env_value KIT_RC]

# Every via layer below the top carries its resistance; a missing or unit-
# scaled value would make every via free or a short
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} {
        continue
    }
    set ohms [$layer getResistance]
    puts [format "extract: %-4s %8.3f ohm a cut" [$layer getName] $ohms]
}
foreach name {V1 V2 V3 V4 V5 V6 V7} {
    set ohms [[$tech findLayer $name] getResistance]
    if {$ohms < 1 || $ohms > 100} {
        error "extract: $name has $ohms ohm a cut, outside 1 to 100"
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [env_value KIT_RCX]
write_spef [env_value EXTRACT_SPEF]
puts "extract: [env_value EXTRACT_SPEF]"
