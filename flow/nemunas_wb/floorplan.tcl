# ----------------------------------------------------------------------------
# floorplan.tcl    outline, slices, rows, regions and pins of the top
# ----------------------------------------------------------------------------

source flow/nemunas_wb/load.tcl

read_kit $flow_corner
read_slice_views $flow_corner
read_verilog [env_value FLOW_NETLIST]
link_design $block_name
read_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site_width  0.054
set row_height  0.27

# Slices by column, north row first
set slices [dict create]
foreach inst [macros_of $slice_master] {
    if {![regexp $slice_pattern [$inst getName] -> index]} {
        error "floorplan: [$inst getName] is not one of u_slice_0 to u_slice_7"
    }
    dict set slices $index $inst
}
if {[dict size $slices] != 2 * $slice_columns} {
    error "floorplan: expected [expr {2 * $slice_columns}] slices, found [dict size $slices]"
}

set master       [[dict get $slices 0] getMaster]
set slice_width  [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]

# Column pitch on the slice grid, with at least the planned channel
set column_pitch [expr {ceil(($slice_width + $slice_channel - 1e-6) / $slice_x_grid) * $slice_x_grid}]
set channel      [expr {$column_pitch - $slice_width}]
if {$channel > $slice_channel_max} {
    error "floorplan: a channel of [format %.3f $channel] um is over the limit of $slice_channel_max um"
}

# Spine and port strips on whole pairs of rows
set strip_rows   [expr {int(round($strip_height / $row_height))}]
set spine_rows   [expr {2 * int(ceil($spine_height / (2 * $row_height)))}]
set south_y      [expr {$strip_rows * $row_height}]
set spine_y      [expr {$south_y + $slice_height}]
set north_y      [expr {$spine_y + $spine_rows * $row_height}]
set die_height   [expr {$north_y + $slice_height + $strip_rows * $row_height}]

set head_x       [expr {round($head_width / $slice_x_grid) * $slice_x_grid}]
set east_x       [expr {$head_x + ($slice_columns - 1) * $column_pitch + $slice_width}]
set die_width    [expr {ceil(($east_x + $east_width - 1e-6) / $site_width) * $site_width}]

puts [format "outline: slice %.3f x %.3f um, channel %.3f um, spine %.3f um, die %.3f x %.3f um" \
    $slice_width $slice_height $channel [expr {$spine_rows * $row_height}] $die_width $die_height]

# The port strips are the core's outer rows, so core and die are one
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] \
    -site [env_value KIT_SITE]
source [env_value KIT_TRACKS]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# North row R0 with its spine edge facing south; south row MX, so that its
# spine edge faces north and lanes still run west to east
for {set column 0} {$column < $slice_columns} {incr column} {
    set x [expr {$head_x + $column * $column_pitch}]
    foreach {index y orient} [list $column $north_y $slice_north_orient \
                                 [expr {$column + $slice_columns}] $south_y $slice_south_orient] {
        set inst [dict get $slices $index]
        place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
            -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "slice %-10s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]]]
    }
}

# ----------------------------------------------------------------------------
# Rows and well taps
# ----------------------------------------------------------------------------

# Outer rows of the port strips
# The ports' pins on M3 and M5 reach 0.4 um into the die, so the supply
# straps stop short of the outermost supply rail, which fed its cells along
# M1 and M2 alone (14% of drop at a port buffer). The two rows on that rail
# are taken out.
set edge_rows [dbu [expr {$strip_empty_rows * $row_height}]]
foreach row [[block] getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y < $edge_rows || $y >= [dbu $die_height] - $edge_rows} {
        odb::dbRow_destroy $row
    }
}

# Row pieces narrower than a tap's reach are dropped, so the channels
# between slices keep no cells
tapcell \
    -distance $tap_distance \
    -tapcell_master [env_value KIT_TAP_CELL] \
    -endcap_master [env_value KIT_TAP_CELL] \
    -halo_width_x $slice_halo_x \
    -halo_width_y $slice_halo_y \
    -row_min_width $tap_row_min_width

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap replaces instances, which would drop out of their regions'
# groups, so it comes first
source flow/nemunas_wb/scan_swap.tcl

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The placer keeps every cell that is not in a region's group out of its
# boxes, so each group takes all the logic that belongs there: named cells,
# which synthesis keeps by name, and the combinational logic that feeds
# only them.
proc exclusive_fanin {nets owners} {
    set cone [dict create]
    set grown 1
    while {$grown} {
        set grown 0
        set waiting {}
        foreach net $nets {
            set driver ""
            set own 1
            foreach iterm [$net getITerms] {
                set name [[$iterm getInst] getName]
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set driver [$iterm getInst]
                } elseif {![dict exists $owners $name] && ![dict exists $cone $name]} {
                    set own 0
                }
            }
            if {$driver eq "" || [dict exists $cone [$driver getName]] || [dict exists $owners [$driver getName]]} {
                continue
            }
            set master [$driver getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                continue
            }
            if {!$own} {
                lappend waiting $net
                continue
            }
            dict set cone [$driver getName] $driver
            set grown 1
            foreach iterm [$driver getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                    lappend waiting [$iterm getNet]
                }
            }
        }
        set nets $waiting
    }
    return [dict values $cone]
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

proc make_region {name box insts} {
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "region %-7s %5d instances in %.2f %.2f %.2f %.2f" $name [llength $insts] {*}$box]
}

# West head and east column: the named cells of their units and their logic
proc unit_cells {patterns} {
    set owners [dict create]
    foreach inst [[block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set owners [$inst getName] $inst
            }
        }
    }
    set named [dict values $owners]
    concat $named [exclusive_fanin [input_nets $named] $owners]
}

make_region head [list 0 0 [expr {$head_x - $slice_halo_x}] $die_height] [unit_cells $head_patterns]
make_region east [list [expr {$east_x + $slice_halo_x}] 0 $die_width $die_height] [unit_cells $east_patterns]

# Drop muxes: the logic back from a slice's in_* pins to the launch
# registers. Left to the placer, the muxes of the eastern columns drift west
# along their buses, and their outputs then take spine tracks of their own.
# Each slice's muxes therefore stand in a band along its spine edge. The band
# is cut into segments, each mux in the one under the pin that it drives,
# because in a whole band the last column's muxes crowd at its west end.
dict for {index slice} $slices {
    set nets {}
    set segment_of [dict create]
    set box [$slice getBBox]
    set segment_width [expr {[$box dx] / double($drop_segments)}]
    foreach iterm [$slice getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match in_* $pin] && $pin ne "in_credit" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
            set x [lindex [centre [$iterm getBBox]] 0]
            set segment [expr {min($drop_segments - 1, int(($x - [$box xMin]) / $segment_width))}]
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver getIoType] eq "OUTPUT"} {
                    dict set segment_of [[$driver getInst] getName] $segment
                }
            }
        }
    }
    set cone [exclusive_fanin $nets [dict create [$slice getName] $slice]]

    # Cells deeper in the cone go with the segment of a cell that they feed
    set waiting $cone
    while {[llength $waiting]} {
        set still {}
        foreach inst $waiting {
            if {[dict exists $segment_of [$inst getName]]} {
                continue
            }
            set found ""
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    set name [[$load getInst] getName]
                    if {$found eq "" && [dict exists $segment_of $name]} {
                        set found [dict get $segment_of $name]
                    }
                }
            }
            if {$found eq ""} {
                lappend still $inst
            } else {
                dict set segment_of [$inst getName] $found
            }
        }
        if {[llength $still] == [llength $waiting]} {
            error "floorplan: [llength $still] drop mux cells of [$slice getName] reach no segment"
        }
        set waiting $still
    }

    if {$index < $slice_columns} {
        set top [expr {$north_y - $slice_halo_y}]
        set span [list [expr {$top - $drop_band}] $top]
    } else {
        set bottom [expr {$spine_y + $slice_halo_y}]
        set span [list $bottom [expr {$bottom + $drop_band}]]
    }
    for {set segment 0} {$segment < $drop_segments} {incr segment} {
        set x0 [expr {[microns [$box xMin]] + $segment * [microns $segment_width]}]
        set members {}
        foreach inst $cone {
            if {[dict get $segment_of [$inst getName]] == $segment} {
                lappend members $inst
            }
        }
        make_region drop_${index}_$segment \
            [list $x0 [lindex $span 0] [expr {$x0 + [microns $segment_width]}] [lindex $span 1]] $members
    }
}

# ----------------------------------------------------------------------------
# Pins on the north and south edges
# ----------------------------------------------------------------------------

# Each ALU and bank port stands straight over the slice pin on its net, on
# that pin's layer, so the port strip needs one buffer and no jog
set vertical_pins 0
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {![string match alu_* $name] && ![string match bank_* $name]} {
        continue
    }
    set slice_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq $master} {
            set slice_pin $iterm
        }
    }
    if {$slice_pin eq ""} {
        error "floorplan: port $name reaches no slice pin"
    }
    set box [$slice_pin getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set layer [[[lindex [[lindex [[$slice_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    if {[microns [$box yMin]] > $die_height / 2} {
        set y [expr {$die_height - $pin_depth / 2}]
    } else {
        set y [expr {$pin_depth / 2}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list $width $pin_depth] -force_to_die_boundary
    incr vertical_pins
}
puts "pins: $vertical_pins on the north and south edges"

# ----------------------------------------------------------------------------
# Pins on the west and east edges
# ----------------------------------------------------------------------------

proc bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

proc range_of {bus first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# Return-stream lanes, the three streams side by side bit for bit
proc stream_lanes {first last} {
    set names {}
    for {set lane $first} {$lane <= $last} {incr lane} {
        for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
            foreach stream {sp hit fill} {
                lappend names "ret_${stream}_data\[$bit\]"
            }
        }
        foreach stream {sp hit fill} {
            lappend names "ret_${stream}_mask\[$lane\]"
        }
    }
    return $names
}

# Names north to south, spread evenly, alternating the horizontal layers
proc place_edge {names x} {
    global die_height pin_edge_margin pin_horizontal_layers pin_depth
    set step [expr {($die_height - 2 * $pin_edge_margin) / [llength $names]}]
    set index 0
    foreach name $names {
        set y [expr {$die_height - $pin_edge_margin - ($index + 0.5) * $step}]
        set layer [lindex $pin_horizontal_layers [expr {$index % [llength $pin_horizontal_layers]}]]
        set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list $pin_depth $width] -force_to_die_boundary
        incr index
    }
    return $index
}

# West: north slices' chains, lanes 0 to 7, stream control and clocking at
# the spine, lanes 8 to 15, south slices' chains
set stream_control {}
foreach stream {sp hit fill} {
    lappend stream_control ret_${stream}_valid ret_${stream}_ready {*}[bits ret_${stream}_warp*] \
        {*}[bits ret_${stream}_reg*] ret_${stream}_half {*}[bits ret_${stream}_ext*]
}
set half [expr {[llength $stream_control] / 2}]
set middle [concat [lrange $stream_control 0 $half-1] {test_mode scan_en clk rst_n} \
    [range_of scan_in 128 135] [lrange $stream_control $half end]]
set west [concat [range_of scan_in 0 63] [stream_lanes 0 7] $middle [stream_lanes 8 15] \
    [range_of scan_in 64 127]]

# East: north slices' chains, releases and holds of banks 0 to 3, the TAP,
# banks 4 to 7, south slices' chains
proc bank_outputs {first last} {
    set names {}
    for {set bank $first} {$bank <= $last} {incr bank} {
        lappend names "rel_valid\[$bank\]" {*}[range_of rel_warp [expr {6 * $bank}] [expr {6 * $bank + 5}]] \
            {*}[range_of rel_reg [expr {8 * $bank}] [expr {8 * $bank + 7}]] "hold_alu\[$bank\]"
    }
    return $names
}
set east [concat [range_of scan_out 0 63] [bank_outputs 0 3] [range_of scan_out 128 131] \
    {tck tms tdi tdo trst_n} [range_of scan_out 132 135] [bank_outputs 4 7] [range_of scan_out 64 127]]

set placed [expr {[place_edge $west 0] + [place_edge $east $die_width]}]
puts "pins: $placed on the west and east edges"

set unplaced [llength [lsearch -all -inline [lmap bterm [[block] getBTerms] {$bterm getFirstPinPlacementStatus}] NONE]]
if {$unplaced} {
    error "floorplan: $unplaced ports have no place"
}

save_stage 2_floorplan def
