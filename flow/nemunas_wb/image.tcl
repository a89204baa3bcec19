# ----------------------------------------------------------------------------
# image.tcl    picture of the placed top from its DEF
# ----------------------------------------------------------------------------
# Run in openroad with QT_QPA_PLATFORM=offscreen: FLOW_DEF in, FLOW_IMAGE out.
# The top's cells are small against its die, so it is drawn wide and scaled
# down afterwards.

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(TOP_SLICE_LEF)] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells, slices and pins; wires left out
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$options $::env(FLOW_IMAGE)
