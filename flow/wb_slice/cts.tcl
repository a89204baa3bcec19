# ----------------------------------------------------------------------------
# cts.tcl    clock tree, macro clocks and repair at SS and FF
# ----------------------------------------------------------------------------

source flow/lib/setup.tcl

load_stage 5_place {SS FF}
set_routing_layers -signal $route_bottom_layer-$route_top_layer \
    -clock $route_clock_bottom-$route_top_layer

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# before the flops, so their clock pins leave the net until the register
# tree stands.
set clock_net [[[block] findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [macros_of $macro_master] {
    foreach pin $macro_clock_pin_names {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $clock_net} {
            error "cts: [$inst getName]/$pin is not on the clock port's net"
        }
        $iterm disconnect
        lappend macro_clock_pins $iterm
    }
}

estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    {*}[run_hook cts_limits $cts_max_skew $cts_max_slew]

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# Leaf drivers of the register tree: buffers that drive register clock pins
# and lead back to the clock port through buffers alone, so that no clock
# gate stands between the port and a macro
proc ungated_leaf {net clock_net} {
    set seen 0
    while {$net ne $clock_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [incr seen] > 32} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 1
}

set leaves [dict create]
foreach inst [[block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || $net eq $clock_net || [dict exists $leaves [$net getName]]} {
        continue
    }
    if {[ungated_leaf $net $clock_net]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set leaves [$net getName] [$iterm getInst]
            }
        }
    }
}
puts "cts: [dict size $leaves] ungated leaf drivers"
if {![dict size $leaves]} {
    error "cts: the register tree has no ungated leaf for the macros"
}

# Each macro gets a leaf buffer of its own, a twin of the nearest leaf
# driver on the same input net, so that it is clocked with the flops. Hung
# on a leaf net itself, its two 25 fF clock pins slowed that leaf's edges to
# twice the clock slew limit. The twin stands at the nearer mouth of the
# macro's channel, because the macro row holds no cells.
set macro_box  [[lindex [macros_of $macro_master] 0] getBBox]
set row_bottom [microns [$macro_box yMin]]
set row_top    [microns [$macro_box yMax]]
set row_height [microns [[[lindex [[block] getRows] 0] getBBox] dy]]
set count 0
foreach inst [macros_of $macro_master] {
    set pins [lmap pin $macro_clock_pin_names {$inst findITerm $pin}]
    lassign [[lindex $pins 0] getAvgXY] found x y

    set best ""
    set best_distance 1e30
    dict for {name driver} $leaves {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }

    set twin [odb::dbInst_create [block] [$best getMaster] "clkbuf_macro_$count"]
    set net [odb::dbNet_create [block] "clknet_macro_$count"]
    incr count
    $net setSigType CLOCK
    [$twin findITerm A] connect [[$best findITerm A] getNet]
    [$twin findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    set mouth [expr {[microns $y] - $row_bottom < $row_top - [microns $y] ? \
        $row_bottom - $macro_row_halo - $row_height : $row_top + $macro_row_halo}]
    $twin setLocation [dbu [microns $x]] [dbu $mouth]
    $twin setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s beside %s, %.1f um from the pins" [$inst getName] \
        [$twin getName] [$best getName] [microns $best_distance]]
}

# Useful skew: the hold_alu register keeps only 90 ps of its 880 ps port
# budget, and on an ungated leaf it launches about 25 ps after the mean
# arrival that the budget counts from. It takes its clock from the net ahead
# of its leaf driver through a small buffer of its own, which lands it
# about 25 ps early. Without that buffer it came 50.2 ps before the mean,
# over sign-off's 50 ps bound for port registers.
set count 0
foreach name $cts_early_registers {
    set register [[block] findInst $name]
    set pin [$register findITerm CLK]
    set leaf_driver ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver [$iterm getInst]
        }
    }
    set upper [[$leaf_driver findITerm A] getNet]
    set early [odb::dbInst_create [block] [[ord::get_db] findMaster $cts_early_buffer] "clkbuf_early_$count"]
    set net [odb::dbNet_create [block] "clknet_early_$count"]
    incr count
    $net setSigType CLOCK
    [$early findITerm A] connect $upper
    [$early findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $early setLocation {*}[$register getLocation]
    $early setPlacementStatus PLACED
    puts "cts: $name clocked from [$upper getName] through [$early getName], ahead of [$leaf_driver getName]"
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

save_stage 6_1_tree

# Port delays now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_hold_buffer_percent

# Port buffers
# Sign-off wants a buffer, an inverter or a register between every
# switching port and the logic. Most ports meet only those by now; each port
# whose net still reaches a gate gets a buffer of its own, kept by
# dont_touch. Inputs keep all their loads behind it, outputs lose only the
# port.
set port_buffers {}
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
        continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![regexp {^(BUF|HB|INV)} [$master getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    if {$input} {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
            -buffer_name port_buffer -net_name port_net]
    } else {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports [$bterm getName]] \
            -buffer_name port_buffer -net_name port_net]
    }
    set_dont_touch $buffer
    lappend port_buffers [$bterm getName]
}
puts "cts: port buffers at [join $port_buffers {, }]"
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -skip_buffer_removal
detailed_placement
check_placement -verbose
check_supplies {VDD VSS}

# Checks
estimate_parasitics -placement
report_stage 6_1_cts
report_clock_skew -digits 1
report_vt_share $slvt_max_share
save_stage 6_1_cts def verilog
