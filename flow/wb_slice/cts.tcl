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

# Leaf nets of the register tree: nets that reach register clock pins and
# whose drivers lead back to the clock port through buffers alone, so that
# no clock gate stands between the port and a macro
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
    if {$net eq "NULL" || [dict exists $leaves [$net getName]] || $net eq $clock_net} {
        continue
    }
    if {[ungated_leaf $net $clock_net]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set leaves [$net getName] [list $net {*}[$iterm getAvgXY]]
            }
        }
    }
}
puts "cts: [dict size $leaves] ungated leaf nets"
if {![dict size $leaves]} {
    error "cts: the register tree has no ungated leaf net for the macros"
}

# Each macro's clock pins join the leaf net whose driver stands nearest
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    dict for {name entry} $leaves {
        lassign $entry net ok driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "cts: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
}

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
detailed_placement
check_placement -verbose
check_supplies {VDD VSS}

# Checks
estimate_parasitics -placement
report_stage 6_1_cts
report_clock_skew -digits 1
report_vt_share $slvt_max_share
save_stage 6_1_cts def verilog
