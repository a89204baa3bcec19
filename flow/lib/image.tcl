# ----------------------------------------------------------------------------
# image.tcl    picture of a layout from its DEF
# ----------------------------------------------------------------------------
# Run in openroad with QT_QPA_PLATFORM=offscreen: FLOW_DEF in, FLOW_IMAGE out.

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells, macros and pins; supply wires left out. With FLOW_IMAGE_WIRES set,
# the signal and clock wires are drawn as well.
if {[info exists ::env(FLOW_IMAGE_WIRES)]} {
    set hidden {Nets/Power Nets/Ground}
} else {
    set hidden {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5
        Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V6 Layers/V7 Layers/V8}
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 760 {*}$options $::env(FLOW_IMAGE)
