# ----------------------------------------------------------------------------
# image.tcl    picture of the placed or routed top
# ----------------------------------------------------------------------------
# Run in openroad with QT_QPA_PLATFORM=offscreen: FLOW_DEF in, FLOW_IMAGE out.
# The top's cells are small against its die, so it is drawn wide and scaled
# down afterwards.

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(TOP_SLICE_LEF)] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells, slices and pins; wires left out. With FLOW_IMAGE_WIRES set, the
# signal and clock wires are drawn as well, without the supply mesh.
if {[info exists ::env(FLOW_IMAGE_WIRES)]} {
    set hidden {Nets/Power Nets/Ground}
} else {
    set hidden [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {string cat Layers/ $layer}]
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 2400 {*}$options $::env(FLOW_IMAGE)
