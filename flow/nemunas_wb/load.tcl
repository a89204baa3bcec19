# ----------------------------------------------------------------------------
# load.tcl    kit, slice views and saved stages of the top
# ----------------------------------------------------------------------------

source flow/lib/setup.tcl

proc read_slice_views {corner} {
    read_lef [env_value TOP_SLICE_LEF]
    read_liberty [env_value TOP_SLICE_LIB_$corner]
}

# One corner, or several named ss, tt or ff for the repairs that must see
# slow setup and fast hold at once
proc load_top_stage {stage {corners ""}} {
    if {$corners eq ""} {
        set corners $::flow_corner
    }
    if {[llength $corners] > 1} {
        read_kit_corners $corners
        foreach corner $corners {
            read_liberty -corner [string tolower $corner] [env_value TOP_SLICE_LIB_$corner]
        }
    } else {
        read_kit $corners
        read_liberty [env_value TOP_SLICE_LIB_$corners]
    }
    read_db $::build_dir/$stage.odb
    read_constraints
    add_port_margins
    estimate_top_wires
}

# Design repair must see every net switch, the test ports' and the MBIST
# enable's too; read_constraints holds them again
proc free_case_analysis {} {
    unset_case_analysis [get_ports $::case_ports]
    foreach pin [get_pins -of_objects [get_cells $::case_registers] -filter "direction == output"] {
        catch {unset_case_analysis $pin}
    }
}

# Flat timing counts port budgets from the mean arrival of every register,
# the slices' too, which lies earlier than the top's own. Inputs into the
# head keep that much more hold in the flow: flat timing missed hold by up
# to 4.0 ps on scan inputs where the top's own timing met it.
proc add_port_margins {} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return
    }
    set ports [get_ports -filter "direction == input" $::flat_margin_ports]
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::flat_input_hold_margin}] -add_delay $ports
}

# Hold delay that all loads of an input port need goes once at the fork
# behind the port's buffer: while the worst load misses the margin, one
# delay cell more drives them all, up to passes cells a port. Hold repair
# then pads each load alone for what it still misses, and the later setup
# repairs see the fork cells like any other.

# The net behind an input port's one buffer and the worst hold slack of its
# loads, or nothing for a port with other loads
proc port_fork_slack {port} {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] != 1} {
        return {}
    }
    set outs [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
    if {[llength $outs] != 1} {
        return {}
    }
    set fork [get_nets -of_objects $outs]
    set worst ""
    foreach pin [get_pins -of_objects $fork -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return {}
    }
    return [list $fork $worst]
}

# Pads the forks of the input ports that match patterns with cell, each
# pass one cell a fork whose worst load is under margin
proc pad_port_forks {patterns cell passes margin} {
    set ports [get_ports -filter "direction == input" $patterns]
    set total 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        # Every fork is timed before any cell goes in: timing each after
        # an insertion costs a timing update a port
        set forks {}
        foreach port $ports {
            set found [port_fork_slack $port]
            if {[llength $found] && [lindex $found 1] < $margin} {
                lappend forks [lindex $found 0]
            }
        }
        if {![llength $forks]} {
            break
        }
        foreach fork $forks {
            insert_buffer -buffer_cell $cell -net $fork -buffer_name port_hold -net_name port_hold
        }
        incr total [llength $forks]
    }
    puts "pad_port_forks: $total cells on the forks of [llength $ports] inputs"
}

# Wire values for the top's estimates
# The spine's buses take M2 as much as M4 where the spine is busy, and
# repairs on the mid-stack value alone (M4 and M5) left them about 300 ps
# short on their global routes, so the top estimates its signals on M2 to
# M5.
proc estimate_top_wires {} {
    set_wire_rc -signal -layers $::estimate_signal_layers
}

# Wire values for setup repair ahead of the global routes
# On the first global routes the spine's nets took 1.29 times their
# half-perimeter and 1.46 times the estimate's capacitance (median), and
# repeaters sized for the estimate lost 300 to 470 ps there. Setup repair
# before routing therefore reads the signal wires that much longer; design
# repair keeps the plain estimate, which with such values buffered far
# below the repeater spacing.
proc estimate_setup_wires {} {
    estimate_top_wires
    set r [expr {[est::wire_signal_resistance] * 1e-9 * $::estimate_setup_r_factor}]
    set c [expr {[est::wire_signal_capacitance] * 1e9 * $::estimate_setup_c_factor}]
    set_wire_rc -signal -resistance $r -capacitance $c
}

# Taps: an input that repair left behind the buffers and inverters of a
# net takes a buffer of its own from a net of the same sense nearer the
# root, and the cells that then drive nothing go. Chains that carry the
# input's bit alone, as hold cells do, stay.
set tap_count(scan_tap) 0
set tap_count(late_tap) 0
set tap_removed 0

# One input pin onto a tap buffer (cell) of its own, named from prefix and
# don't-touch if keep, from the first net of the pin's sense from the root
# whose driver stands within reach (um), else, with fallback, from the one
# whose driver stands nearest, and only if that net lies at least steps
# nets up from the pin; returns 1 if the pin moved
proc untangle_pin {inst pin prefix keep reach fallback cell steps} {
    if {[$pin getNet] eq "NULL"} {
        return 0
    }
    set net [$pin getNet]
    set chain [list $net]
    set senses [list 0]
    set shared 0
    set odd 0
    set current $net
    while {[llength $chain] < 200} {
        set driver ""
        set loads 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 1 && $current ne $net} {
            set shared 1
        }
        if {$driver eq "" || [llength [$current getBTerms]] || [$driver isDoNotTouch]
                || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
            set odd [expr {!$odd}]
        }
        set current [$input getNet]
        lappend chain $current
        lappend senses $odd
    }
    if {!$shared} {
        return 0
    }
    # Of the nets of the same sense, the first from the root whose driver
    # stands within reach of the pin's cell, else, with fallback, the one
    # whose driver stands nearest it. Repair had led some trees back to the
    # flop, so the nearest driver alone can sit at the end of the long way.
    lassign [$inst getLocation] x y
    set target 0
    set best ""
    set reach [dbu $reach]
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $senses $index]} {
            continue
        }
        set distance ""
        foreach iterm [[lindex $chain $index] getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            }
        }
        if {$distance eq ""} {
            continue
        }
        if {$distance <= $reach} {
            set target $index
            set best $distance
            break
        }
        if {$fallback && ($best eq "" || $distance < $best)} {
            set best $distance
            set target $index
        }
    }
    if {$best eq "" || $target < $steps} {
        return 0
    }
    set root [lindex $chain $target]
    set source ""
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
        }
    }
    while {[[block] findInst "${prefix}_[incr ::tap_count($prefix)]"] ne "NULL"} {}
    set name "${prefix}_$::tap_count($prefix)"
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] $name]
    set tap [odb::dbNet_create [block] "${name}_net"]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $tap
    if {$source ne ""} {
        $buffer setLocation {*}[$source getLocation]
        if {[$source getGroup] ne "NULL"} {
            [$source getGroup] addInst $buffer
        }
    } else {
        $buffer setLocation {*}[$inst getLocation]
    }
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch $keep
    $pin disconnect
    $pin connect $tap

    # Cells left without loads
    while {$net ne $root} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads > 0 || $driver eq "" || [llength [$net getBTerms]]} {
            break
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr ::tap_removed
        set net $upstream
    }
    return 1
}

# Scan inputs: on the grant registers' nets repair had buried SI pins
# behind the buffer trees that cross the spine (over 1 ns at SS); hold
# repair pads them from there.
proc untangle_scan_taps {} {
    set moved 0
    set ::tap_removed 0
    set flops {}
    foreach inst [[block] getInsts] {
        if {[$inst findITerm SI] ne "NULL"} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        incr moved [untangle_pin $inst [$inst findITerm SI] scan_tap 1 $::scan_tap_reach 1 \
            $::scan_isolate_buffer $::scan_untangle_steps]
    }
    puts "scan taps: $moved SI pins on buffers of their own nearer their flops, $::tap_removed cells without loads removed"
}

# Functional inputs on the paths that still miss setup after
# a repair: a grant that feeds the router's idle register took the grant's
# buffer tree along the spine and back (over 1 ns at SS), and repair had
# set that end apart as out of reach. Taps from a net nearer the root
# within reach of the gate shorten such paths; repair may size them.
proc untangle_late_taps {} {
    set moved 0
    set ::tap_removed 0
    # Inputs first, by cell and pin name: a tap removes the cells that then
    # drive nothing, and with them pins of other paths
    set inputs [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count $::late_tap_paths \
                      -endpoint_path_count $::late_tap_paths_per_end] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || $name in {SI CLK}} {
                continue
            }
            dict set inputs [list [$inst getName] $name] 1
        }
    }
    foreach key [dict keys $inputs] {
        lassign $key inst_name pin_name
        set inst [[block] findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        incr moved [untangle_pin $inst [$inst findITerm $pin_name] late_tap 0 $::late_tap_reach 0 \
            $::late_tap_buffer $::late_tap_steps]
    }
    puts "late taps: $moved inputs on late paths on buffers of their own, $::tap_removed cells without loads removed"
}
