# ----------------------------------------------------------------------------
# pdn.tcl    power grid of the top
# ----------------------------------------------------------------------------

source flow/nemunas_wb/load.tcl

load_top_stage 2_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the block's supply pins, where the bumps will land
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins

# Straps of the top's own bands; the slices' obstructions cut them
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -pitch $pdn_m5_pitch -offset $pdn_m5_offset

# Extents of the regions that the floorplan made, merged along one axis
proc region_spans {pattern axis} {
    set spans {}
    foreach region [[block] getRegions] {
        if {![string match $pattern [$region getName]]} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$axis eq "y"} {
                lappend spans [list [microns [$box yMin]] [microns [$box yMax]]]
            } else {
                lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
            }
        }
    }
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
        } else {
            lappend merged $span
        }
    }
    return $merged
}

# M6 over the rows and through the spine
set bands [region_spans drop_* y]
set spine_low [lindex $bands 0 0]
set spine_high [lindex $bands end 1]
set die_top [microns [[[block] getDieArea] yMax]]

set count [expr {int(($spine_low - 2.0 - $pdn_m6_offset) / $pdn_rows_m6_pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -pitch $pdn_rows_m6_pitch \
    -offset $pdn_m6_offset -number_of_straps $count

set spine_first [expr {$pdn_m6_offset + ceil(($spine_low - $pdn_m6_offset) / $pdn_m6_pitch) * $pdn_m6_pitch}]
set count [expr {int(($spine_high - $spine_first) / $pdn_m6_pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -pitch $pdn_m6_pitch \
    -offset $spine_first -number_of_straps $count

set north_first [expr {$pdn_m6_offset + ceil(($spine_high + 2.0 - $pdn_m6_offset) / $pdn_rows_m6_pitch) * $pdn_rows_m6_pitch}]
set count [expr {int(($die_top - $north_first) / $pdn_rows_m6_pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -pitch $pdn_rows_m6_pitch \
    -offset $north_first -number_of_straps $count

# Drop bands: from each spine strap inside a band, straps of alternate nets
# every pdn_band_step. VSS comes first in each pitch.
foreach band $bands {
    lassign $band low high
    for {set y $pdn_m6_offset} {$y < $die_top} {set y [expr {$y + $pdn_m6_pitch / 2.0}]} {
        if {$y < $low || $y > $high} {
            continue
        }
        set anchor_power [expr {int(round(($y - $pdn_m6_offset) / ($pdn_m6_pitch / 2.0))) % 2}]
        foreach step {-4 -3 -2 -1 1 2 3 4} {
            set strap [expr {$y + $step * $pdn_band_step}]
            if {$strap < $low - 1.5 || $strap > $high - 0.6} {
                continue
            }
            set net [expr {($anchor_power + abs($step)) % 2 ? "VDD" : "VSS"}]
            add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -offset $strap -pitch $die_top \
                -number_of_straps 1 -nets $net
        }
    }
}

# Head: M5 straps between the stock ones
lassign [lindex [region_spans head x] 0] head_low head_high
set count [expr {int(($head_high - $head_low - $pdn_m5_offset - $pdn_head_m5_shift) / $pdn_m5_pitch) + 1}]
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -pitch $pdn_m5_pitch \
    -offset [expr {$pdn_m5_offset + $pdn_head_m5_shift}] -number_of_straps $count

# Straps over the whole die
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -pitch $pdn_m7_pitch -offset $pdn_m7_offset
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -pitch $pdn_m8_pitch -offset $pdn_m8_offset
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -pitch $pdn_m9_pitch -offset $pdn_m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The core grid's M7 straps land on each slice's M6 supply pins
define_pdn_grid -macro -name slices -cells $slice_master -grid_over_boundary -halo $pdn_slice_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch

pdngen

save_stage 3_pdn def
