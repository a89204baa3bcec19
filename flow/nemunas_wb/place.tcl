# ----------------------------------------------------------------------------
# place.tcl    placement and first repair of the top's cells
# ----------------------------------------------------------------------------

source flow/nemunas_wb/load.tcl

load_top_stage 3_pdn

set_routing_layers -signal $route_bottom_layer-$route_top_layer \
    -clock $route_clock_bottom-$route_top_layer

# The hold outputs cross the die from the slices to the east edge; they keep
# to the upper horizontal pair, and repair buffers them as such
set hold_nets [get_nets -of_objects [get_ports $hold_nets_pattern]]
run_hook net_layers $hold_nets $hold_layers

# ----------------------------------------------------------------------------
# Regions and repair cells
# ----------------------------------------------------------------------------
# The placer keeps every cell that is not in a region's group out of the
# region, and the cells that repair adds join no group.

proc box_of {x y} {
    foreach group [[block] getGroups] {
        foreach boundary [[$group getRegion] getBoundaries] {
            if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                return [list $group $boundary]
            }
        }
    }
    return {}
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A port's buffer, alone on the port's net, joins the group whose box holds
# the port; ports under case analysis get no buffer and are left alone
proc join_port_buffers {} {
    set joined 0
    foreach bterm [[block] getBTerms] {
        set home [box_of {*}[centre [$bterm getBBox]]]
        if {![llength $home] || [$bterm getNet] eq "NULL" || [[$bterm getNet] getITermCount] != 1} {
            continue
        }
        set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
        if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            [lindex $home 0] addInst $inst
            incr joined
        }
    }
    puts "groups: $joined port buffers joined a region"
}

# Cells outside every group that connect only to each other form clusters
# (a buffer tree, say). A cluster whose other connections, ports included,
# all lie in one group joins that group, so that legalizing keeps it inside;
# a cluster between groups, such as a spine bus's repeaters, stays free. The
# clock nets, which reach everything before the tree, are left out by their
# size.
proc find_root {parents name} {
    upvar $parents parent
    while {$parent($name) ne $name} {
        set parent($name) $parent($parent($name))
        set name $parent($name)
    }
    return $name
}

proc join_groups {} {
    array set parent {}
    set free {}
    foreach inst [[block] getInsts] {
        if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            set parent([$inst getName]) [$inst getName]
            lappend free $inst
        }
    }

    # Clusters: free cells that share a net
    set touched [dict create]
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] > $::cluster_net_limit} {
            continue
        }
        set free_here {}
        set groups_here {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[info exists parent([$inst getName])]} {
                lappend free_here [$inst getName]
            } elseif {[$inst getGroup] ne "NULL"} {
                lappend groups_here [[$inst getGroup] getName]
            } else {
                lappend groups_here none
            }
        }
        foreach bterm [$net getBTerms] {
            set home [box_of {*}[centre [$bterm getBBox]]]
            lappend groups_here [expr {[llength $home] ? [[lindex $home 0] getName] : "none"}]
        }
        if {![llength $free_here]} {
            continue
        }
        set first [find_root parent [lindex $free_here 0]]
        foreach name [lrange $free_here 1 end] {
            set root [find_root parent $name]
            if {$root ne $first} {
                set parent($root) $first
            }
        }
        dict lappend touched $net $first {*}$groups_here
    }

    # Each cluster's groups
    set reach [dict create]
    dict for {net entry} $touched {
        set root [find_root parent [lindex $entry 0]]
        foreach group [lrange $entry 1 end] {
            dict set reach $root $group 1
        }
    }

    set joined 0
    foreach inst $free {
        set root [find_root parent [$inst getName]]
        if {![dict exists $reach $root]} {
            continue
        }
        set groups [dict keys [dict get $reach $root]]
        if {[llength $groups] == 1 && [lindex $groups 0] ne "none"} {
            [[block] findGroup [lindex $groups 0]] addInst $inst
            incr joined
        }
    }
    puts "groups: $joined free cells joined a region"
}

# Other cells that repair put inside a region would be pushed out by the
# legalizer, which takes the nearest free row and can go far. They are moved
# first to the nearest point just outside the box that lies in the core, in
# no region and on no slice.
proc free_spot {x y slices} {
    if {[llength [box_of $x $y]]} {
        return 0
    }
    set core [[block] getCoreArea]
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        return 0
    }
    foreach box $slices {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 0
        }
    }
    return 1
}

proc clear_regions {} {
    set step [dbu 0.5]
    set moved 0
    set slices [lmap inst [macros_of $::slice_master] {$inst getBBox}]
    foreach inst [[block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [centre [$inst getBBox]] x y
        set home [box_of $x $y]
        if {![llength $home]} {
            continue
        }
        set box [lindex $home 1]
        set best ""
        foreach spot [list [list [expr {[$box xMin] - $step}] $y] [list [expr {[$box xMax] + $step}] $y] \
                           [list $x [expr {[$box yMin] - $step}]] [list $x [expr {[$box yMax] + $step}]]] {
            set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
            if {[free_spot {*}$spot $slices] && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance {*}$spot]
            }
        }
        if {$best ne ""} {
            $inst setLocation [expr {[lindex $best 1] - [[$inst getMaster] getWidth] / 2}] \
                [expr {[lindex $best 2] - [[$inst getMaster] getHeight] / 2}]
            incr moved
        }
    }
    puts "regions: $moved other cells moved out"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The placer's own buffers would join no region, so it leaves the netlist
# alone here and repair follows
global_placement -timing_driven -density $place_density -random_seed $place_seed \
    -keep_resize_below_overflow 0

# Scan chains by location
source flow/nemunas_wb/scan_stitch.tcl
save_stage 4_global

# ----------------------------------------------------------------------------
# Ports and repair
# ----------------------------------------------------------------------------

# One buffer at every port, in the strips and the edge columns. The flow's
# SDC holds test_mode and scan_en by case analysis, and a port so held gets
# no buffer, nor its net a repair: test_mode crossed the die from the port
# alone (3.7 ns of slew). They are freed for the port buffers and the
# repair, and held again behind it.
free_case_analysis
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
join_port_buffers
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
read_constraints
join_groups
clear_regions
detailed_placement

# Setup on the long wires (spine, hold outputs, credits) is repaired here,
# before the clock tree, because their repeaters set the spine's routing;
# it reads the wires as long as their routes will be
estimate_setup_wires
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
join_groups
clear_regions

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place
report_design_area

save_stage 4_place def verilog
