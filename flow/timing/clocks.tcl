# ----------------------------------------------------------------------------
# clocks.tcl    clock tree, clock slew and port register arrivals
# ----------------------------------------------------------------------------

source flow/lib/env.tcl

set block       [env_value CLOCKS_BLOCK]
set mode        [env_value CLOCKS_MODE]
set sdc         [env_value CLOCKS_SDC]
set corner      [env_value CLOCKS_CORNER]
set db_file     [env_value CLOCKS_DB]
set spef_file   [env_value CLOCKS_SPEF]
set report      [env_value CLOCKS_REPORT]
set slew_corner [env_value CLOCKS_SLEW_CORNER]
set slew_limit  [env_value CLOCKS_SLEW_LIMIT]
set skew_share  [env_value CLOCKS_SKEW_SHARE]
set skew_floor  [env_value CLOCKS_SKEW_FLOOR]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef [env_value KIT_TECH_LEF]
foreach lef [concat [env_value KIT_CELL_LEFS] [env_value MACRO_LEFS] [env_value CLOCKS_BLOCK_LEFS]] {
    read_lef $lef
}
foreach lib [concat [env_value KIT_LIBS_$corner] [env_value MACRO_LIBS_$corner] [env_value CLOCKS_BLOCK_LIBS_$corner]] {
    read_liberty $lib
}
read_db $db_file

# Port budgets count from the tree's mean arrival, so the wires are read
# ahead of the constraints, and again after their loads
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# A planted fault, to see the check fail: the clock pin of the first register
# of the named clock, by name, is moved onto the net of the clock's port in
# this session only
if {[info exists ::env(CLOCKS_PLANT)] && $::env(CLOCKS_PLANT) ne ""} {
    set clock [get_clocks $::env(CLOCKS_PLANT)]
    set targets {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend targets [get_full_name $pin]
        }
    }
    if {![llength $targets]} {
        error "clocks: no register of $::env(CLOCKS_PLANT) to plant the fault on"
    }
    set target [lindex [lsort $targets] 0]
    set block_db [ord::get_db_block]
    set clock_pin [$block_db findITerm $target]
    set port_net [[$block_db findBTerm [get_name [get_property $clock sources]]] getNet]
    $clock_pin disconnect
    $clock_pin connect $port_net
    puts "clocks: planted, $target moved onto net [$port_net getName]"
}

read_spef $spef_file

# ----------------------------------------------------------------------------
# Reporting and queries
# ----------------------------------------------------------------------------

set lines {}
set misses {}

proc note {text} {
    lappend ::lines $text
    puts "clocks: $text"
}

proc judge {item ok text} {
    note [format "%-32s %-4s %s" $item [expr {$ok ? "pass" : "MISS"}] $text]
    if {!$ok} {
        lappend ::misses $item
    }
}

proc names {objects} {
    lmap object $objects { get_name $object }
}

proc cell_of {pin} {
    get_cells -of_objects $pin
}

# Macros, clock gates and cells whose outputs carry a clock are no sinks
proc is_sink {cell} {
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
        return 0
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return 0
        }
    }
    return 1
}

# The clock arrival at a pin, midway between early and late
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Sources of the clock at a net, each as {port buffers}, walking back through
# buffers and inverters, and through the clock inputs of other cells
proc sources {net} {
    global walked
    if {[dict exists $walked $net]} {
        return [dict get $walked $net]
    }
    dict set walked $net {}
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set found {}
    if {[llength $ports]} {
        set found [list [list [get_name [lindex $ports 0]] 0]]
    } elseif {[llength $drivers]} {
        set cell [cell_of [lindex $drivers 0]]
        set repeater [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {!$repeater && ![llength [get_property $pin clocks]]} {
                continue
            }
            foreach source [sources [get_nets -of_objects $pin]] {
                lassign $source port buffers
                lappend found [list $port [expr {$buffers + $repeater}]]
            }
        }
    }
    dict set walked $net $found
    return $found
}

note "$block, $mode mode, corner $corner, [file tail $db_file]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Each clock that reaches a register clock pin must come from its port, and
# the pin's own net must be driven by a buffer or an inverter of the tree.

set walked [dict create]
set clock_pins [all_registers -clock_pins]
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    set port [get_name [get_property $clock sources]]
    set reached 0
    set depths {}
    set bad {}
    foreach pin $clock_pins {
        if {$name ni [names [get_property $pin clocks]]} {
            continue
        }
        incr reached
        set net [get_nets -of_objects $pin]
        set leaf [get_pins -quiet -of_objects $net -filter "direction == output"]
        set buffered [expr {[llength $leaf] && ([get_property [cell_of $leaf] is_buffer]
            || [get_property [cell_of $leaf] is_inverter])}]
        set depth ""
        foreach source [sources $net] {
            lassign $source from buffers
            if {$from eq $port && ($depth eq "" || $buffers < $depth)} {
                set depth $buffers
            }
        }
        set latency [arrival $pin]
        if {!$buffered || $depth eq "" || $latency eq "" || $latency <= 0} {
            lappend bad [get_full_name $pin]
        } else {
            lappend depths $depth
        }
    }
    set propagated [get_property $clock is_propagated]
    if {!$reached} {
        note "tree/$mode/$name: $name reaches no register clock pin in this mode"
        continue
    }
    if {[llength $depths]} {
        set span "[tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] buffers"
    } else {
        set span "no buffered pin"
    }
    judge tree/$mode/$name [expr {$propagated && ![llength $bad]}] \
        "$reached clock pins from port $port, $span, propagated $propagated, [llength $bad] not buffered or not reached[expr {[llength $bad] ? ": [lrange $bad 0 4]" : ""}]"
}

set unclocked [lmap pin $clock_pins { if {[llength [get_property $pin clocks]]} continue; get_full_name $pin }]
judge tree/$mode/unclocked [expr {![llength $unclocked]}] \
    "[llength $unclocked] of [llength $clock_pins] register clock pins reached by no clock[expr {[llength $unclocked] ? ": [lrange $unclocked 0 4]" : ""}]"

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

if {$corner eq $slew_corner} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set counted 0
    foreach pin $clock_pins {
        if {![llength [get_property $pin clocks]] || [get_property [cell_of $pin] is_macro]} {
            continue
        }
        incr counted
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew > $slew_limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    judge slew/$mode/$corner [expr {$counted > 0 && $over == 0}] \
        [format "%.1f ps (at most %s) at %s, %d of %d pins over" $worst $slew_limit $worst_pin $over $counted]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers that capture from an input port, or launch to an output port,
# on a path that a port delay times. Paths under set_max_delay count from no
# clock edge, so they and their registers are left out. Each register must
# lie within the bound of its clock's mean arrival, which counts every
# rising-edge register but macros and clock gates.

proc register_clock_pins {pins} {
    set found [dict create]
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [cell_of $pin]
        if {![get_property $cell is_sequential] || ![is_sink $cell]} {
            continue
        }
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            dict set found [get_full_name $clock_pin] $clock_pin
        }
    }
    return $found
}

# One search from every input, one to every output
set captured {}
foreach end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] \
        -group_path_count 10000000 -endpoint_path_count 1] {
    if {![$end is_path_delay]} {
        lappend captured [get_property $end endpoint]
    }
}
set clocked_outputs {}
foreach end [find_timing_paths -path_delay max -to [all_outputs] \
        -group_path_count 10000000 -endpoint_path_count 1] {
    if {![$end is_path_delay]} {
        lappend clocked_outputs [get_property $end endpoint]
    }
}
set port_registers [register_clock_pins $captured]
if {[llength $clocked_outputs]} {
    set port_registers [dict merge $port_registers \
        [register_clock_pins [get_fanin -to $clocked_outputs -startpoints_only -trace_arcs enabled]]]
}
judge ports/$mode/$corner [expr {[dict size $port_registers] > 0}] \
    "[llength $captured] register inputs timed from input ports, [llength $clocked_outputs] output ports timed, [dict size $port_registers] port registers"

foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    set period [get_property $clock period]
    set bound [tcl::mathfunc::max [expr {$skew_share * $period}] $skew_floor]

    set registers [dict filter $port_registers script {label pin} {
        expr {$name in [names [get_property $pin clocks]]}
    }]
    if {![dict size $registers]} {
        note "ports/$mode/$corner/$name: no port register of $name"
        continue
    }

    set total 0.0
    set sinks 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {$name ni [names [get_property $pin clocks]] || ![is_sink [cell_of $pin]]} {
            continue
        }
        set time [arrival $pin]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr sinks
        }
    }
    if {!$sinks} {
        judge ports/$mode/$corner/$name 0 "no register of $name has an arrival"
        continue
    }
    set mean [expr {$total / $sinks}]

    # Falling-edge registers count from the falling edge, which the SDC's
    # clocks put at half the period. The timer gives their arrival from that
    # edge's time, so half a period comes off where the arrival holds it.
    set falling [dict create]
    foreach pin [all_registers -fall_clock $clock -clock_pins] {
        dict set falling [get_full_name $pin] 1
    }

    set worst 0.0
    set worst_pin ""
    set worst_time ""
    set over 0
    set judged 0
    set missing {}
    dict for {label pin} $registers {
        set time [arrival $pin]
        if {$time eq ""} {
            lappend missing $label
            continue
        }
        if {[dict exists $falling $label] && $time >= $period / 2.0} {
            set time [expr {$time - $period / 2.0}]
        }
        incr judged
        set off [expr {abs($time - $mean)}]
        if {$off > $bound} {
            incr over
        }
        if {$off >= $worst} {
            set worst $off
            set worst_pin $label
            set worst_time $time
        }
    }
    judge ports/$mode/$corner/$name [expr {$judged > 0 && $over == 0 && ![llength $missing]}] \
        [format "%.1f ps (at most %.1f) at %s, arrival %s, mean %.1f of %d registers; %d of %d port registers over, %d without arrival" \
            $worst $bound $worst_pin [expr {$worst_time eq "" ? "none" : [format %.1f $worst_time]}] $mean $sinks $over $judged [llength $missing]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $misses]} {
    note "FAIL: [join $misses {, }]"
} else {
    note "PASS"
}
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
if {[llength $misses]} {
    exit 1
}
