# ----------------------------------------------------------------------------
# pdn.tcl    rails, straps and macro connections of the slice
# ----------------------------------------------------------------------------

source flow/lib/setup.tcl

load_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on the rows, M5 and M6 straps; the M6 straps are the
# block's supply pins, which the top's M7 straps land on
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: the core's M5 straps cross their M4 supply pins
define_pdn_grid -name macros -macro -cells [list $macro_master] -voltage_domains CORE \
    -halo [list $macro_side_halo $macro_row_halo $macro_side_halo $macro_row_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every supply shape joined, and every supply pin on its net
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set open_pins 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "pdn: $open_pins supply pins on no net"
}

save_stage 3_pdn def
