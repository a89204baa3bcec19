# ----------------------------------------------------------------------------
# floorplan.tcl    outline, macro row, taps, pins and scan swap
# ----------------------------------------------------------------------------

source flow/lib/setup.tcl

read_kit $flow_corner
read_verilog [env_value FLOW_NETLIST]
link_design $block_name
read_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign [netlist_area] cell_area macro_area
set core_area   [expr {($cell_area + $macro_area) / $floorplan_utilization}]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite [env_value KIT_SITE]]
    if {$site ne "NULL"} {
        break
    }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

# Width and height on whole sites and whole pairs of rows, so that the M1 and
# M2 rails start and end on the same supply
set core_width  [expr {round(sqrt($core_area * $floorplan_aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $floorplan_aspect / (2 * $row_height)) * 2 * $row_height}]
set die_width   [expr {$core_width + 2 * $floorplan_core_margin}]
set die_height  [expr {$core_height + 2 * $floorplan_core_margin}]
set core_x      $floorplan_core_margin
set core_y      $floorplan_core_margin

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "outline: starting utilization %.1f%%" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    -site [env_value KIT_SITE]
source [env_value KIT_TRACKS]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Data macros by index, and the tag macro, found by master and path
set data_macros [dict create]
set tag_macro ""
foreach inst [macros_of $macro_master] {
    if {[regexp $macro_data_pattern [$inst getName] -> index]} {
        dict set data_macros $index $inst
    } elseif {[regexp $macro_tag_pattern [$inst getName]]} {
        set tag_macro $inst
    } else {
        error "floorplan: macro [$inst getName] is neither a data nor the tag macro"
    }
}
if {[dict size $data_macros] != 8 || $tag_macro eq ""} {
    error "floorplan: expected eight data macros and one tag macro"
}

set master      [$tag_macro getMaster]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]

# Pin channels: as wide as the setting, or as the row leaves where the
# outline is narrower (five channels and three gaps between backs)
set macro_pin_channel [expr {min($macro_pin_channel_max, \
    ($core_width - 9 * $macro_width - 3 * $macro_back_gap) / 5)}]
if {$macro_pin_channel < $macro_pin_channel_min} {
    error [format "floorplan: %.2f um pin channels are below the %.2f um least" \
        $macro_pin_channel $macro_pin_channel_min]
}
puts [format "floorplan: pin channels %.3f um" $macro_pin_channel]

# Blocks of the row from west to east. A data pair faces its pin channel,
# and the tag macro has a channel of its own on its west side. Each block
# wants its centre under its lanes: pair p under lanes 4p to 4p+3. The back
# gap stands only where two macro backs meet, so not ahead of the first pair
# or of the tag block, whose channel meets the back of data macro 3.
set lane_width [expr {$core_width / $lane_count}]
set pair_width [expr {2 * $macro_width + $macro_pin_channel}]
set tag_width  [expr {$macro_pin_channel + $macro_width}]
set blocks {}
foreach pair {0 1 tag 2 3} {
    set lead [expr {$pair in {0 tag} ? 0.0 : $macro_back_gap}]
    if {$pair eq "tag"} {
        set want [expr {$core_x + $core_width / 2 - $macro_width / 2 - $macro_pin_channel}]
        lappend blocks [list tag $tag_width $want $lead]
    } else {
        set centre [expr {$core_x + (4 * $pair + 2) * $lane_width}]
        lappend blocks [list $pair $pair_width [expr {$centre - $pair_width / 2}] $lead]
    }
}

# Least-squares shift of the blocks that keeps their order, no overlap and
# the core's edges: blocks that would overlap join a cluster, which sits at
# the mean of its members' wanted places.
set clusters {}
foreach block_entry $blocks {
    lassign $block_entry name width want
    set cluster [list [list $block_entry] $width $want 1]
    while {1} {
        lassign $cluster members width sum count
        set start [expr {max($core_x, min($sum / $count, $core_x + $core_width - $width))}]
        if {![llength $clusters]} {
            break
        }
        set lead [lindex $members 0 3]
        lassign [lindex $clusters end] last_members last_width last_sum last_count
        set last_start [expr {max($core_x, min($last_sum / $last_count, \
            $core_x + $core_width - $last_width))}]
        if {$last_start + $last_width + $lead <= $start} {
            break
        }
        set cluster [list [concat $last_members $members] \
            [expr {$last_width + $lead + $width}] \
            [expr {$last_sum + $sum - $count * ($last_width + $lead)}] \
            [expr {$last_count + $count}]]
        set clusters [lrange $clusters 0 end-1]
    }
    lappend clusters $cluster
}

set block_x [dict create]
foreach cluster $clusters {
    lassign $cluster members width sum count
    set x [expr {max($core_x, min($sum / $count, $core_x + $core_width - $width))}]
    foreach member $members {
        if {$member ne [lindex $members 0]} {
            set x [expr {$x + [lindex $member 3]}]
        }
        dict set block_x [lindex $member 0] $x
        set x [expr {$x + [lindex $member 1]}]
    }
}
set row_end [expr {[dict get $block_x 3] + $pair_width}]
if {$row_end > $core_x + $core_width + 1e-6} {
    error "floorplan: the macro row needs [format %.2f $row_end] um, the core ends at [format %.2f [expr {$core_x + $core_width}]]"
}

# Row height: centred, with the M4 pins of the turned macros on the kit's M4
# tracks (0.048 um apart from 0.012 um); the macro's pins lie 0.108 um from
# its edge and 0.096 um apart
set m4_pitch 0.048
set m4_offset 0.012
set pin_from_top 0.108
set macro_y [expr {$core_y + ($core_height - $macro_height) / 2}]
set pin_y [expr {$macro_y + $macro_height - $pin_from_top}]
set macro_y [expr {$macro_y + round(($pin_y - $m4_offset) / $m4_pitch) * $m4_pitch \
    + $m4_offset - $pin_y}]

proc place_one {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

foreach pair {0 1 2 3} {
    set x [dict get $block_x $pair]
    place_one [dict get $data_macros [expr {2 * $pair}]] $x $macro_y $macro_west_orient
    place_one [dict get $data_macros [expr {2 * $pair + 1}]] \
        [expr {$x + $macro_width + $macro_pin_channel}] $macro_y $macro_east_orient
}
place_one $tag_macro [expr {[dict get $block_x tag] + $macro_pin_channel}] $macro_y $macro_tag_orient

foreach inst [macros_of $macro_master] {
    set box [$inst getBBox]
    puts [format "macro %-32s %-5s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Every gap of the macro row (pin channels, gaps between backs, the ends) is
# a hard placement blockage, so the row holds no cells. Hold buffers for the
# macro inputs then stand at the channel mouths in the bands.
set row_bottom [expr {$macro_y - $macro_row_halo}]
set row_top    [expr {$macro_y + $macro_height + $macro_row_halo}]
set edges {}
foreach inst [macros_of $macro_master] {
    set box [$inst getBBox]
    lappend edges [list [microns [$box xMin]] [microns [$box xMax]]]
}
set edges [lsort -real -index 0 $edges]
set x $core_x
foreach edge $edges {
    lassign $edge west east
    if {$west - $x > 0.001} {
        create_blockage -region [list $x $row_bottom $west $row_top]
    }
    set x $east
}
if {$core_x + $core_width - $x > 0.001} {
    create_blockage -region [list $x $row_bottom [expr {$core_x + $core_width}] $row_top]
}

# Well taps. Row pieces narrower than the reach of one tap are dropped, so
# the channels keep no rows.
tapcell \
    -distance $tap_distance \
    -tapcell_master [env_value KIT_TAP_CELL] \
    -endcap_master [env_value KIT_TAP_CELL] \
    -halo_width_x $macro_side_halo \
    -halo_width_y $macro_row_halo \
    -row_min_width $tap_row_min_width

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

proc bits_of_lane {bus lane width} {
    set names {}
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

proc edge_span {x0 x1} {
    format "%.3f-%.3f" $x0 $x1
}

# Outer (north) edge: ALU results and bank writes of each lane over the lane
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set x0 [expr {$core_x + $lane * $lane_width}]
    set x1 [expr {$x0 + $lane_width}]
    set names [concat [bits_of_lane alu_data $lane $lane_bits] [bits_of_lane bank_data $lane $lane_bits] \
        "alu_mask\[$lane\]" "bank_mask\[$lane\]"]
    set_io_pin_constraint -pin_names $names -region top:[edge_span $x0 $x1]
}

# Addresses and valids go to the tag macro in the centre
set middle [expr {$core_x + $core_width / 2}]
set_io_pin_constraint -pin_names [port_names {alu_valid alu_addr* bank_valid bank_addr*}] \
    -region top:[edge_span [expr {$middle - 2 * $lane_width}] [expr {$middle + 2 * $lane_width}]]

# Spine (south) edge: fragment data, and each scan chain, under its lane
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set x0 [expr {$core_x + $lane * $lane_width}]
    set x1 [expr {$x0 + $lane_width}]
    set names [concat [bits_of_lane in_data $lane $lane_bits] "in_mask\[$lane\]"]
    if {$lane < $scan_chains} {
        lappend names "$scan_in_port\[$lane\]" "$scan_out_port\[$lane\]"
    }
    set_io_pin_constraint -pin_names $names -region bottom:[edge_span $x0 $x1]
}

# Fragment header, clock, reset, configuration and test control in the centre
set_io_pin_constraint \
    -pin_names [port_names {in_valid in_warp* in_reg* in_half in_ext* in_credit clk rst_n cfg_hwm* \
        mbist_en mbist_start mbist_hold mbist_done mbist_fail* test_mode scan_en}] \
    -region bottom:[edge_span [expr {$middle - 2 * $lane_width}] [expr {$middle + 2 * $lane_width}]]

# Releases and the hold toward the east column
set_io_pin_constraint -pin_names [port_names {rel_* hold_alu}] \
    -region bottom:[edge_span [expr {$core_x + $core_width - 2 * $lane_width}] [expr {$core_x + $core_width}]]

place_pins -hor_layers M4 -ver_layers $pin_layers -corner_avoidance $pin_corner_keepout

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/wb_slice/scan_swap.tcl

save_stage 2_floorplan def
