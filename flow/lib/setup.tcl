# ----------------------------------------------------------------------------
# setup.tcl    kit, design and constraint reading for layout steps
# ----------------------------------------------------------------------------

source flow/lib/env.tcl

set block_name  [env_value FLOW_BLOCK]
set build_dir   [env_value FLOW_BUILD]
set flow_sdc    [env_value FLOW_SDC]
set flow_corner [env_value FLOW_CORNER SS]

source [env_value FLOW_SETTINGS]
source flow/lib/checks.tcl

# Hooks of the layout tool, sourced only where they exist
set hook_file [env_value PNR_HOOKS none]
if {[file exists $hook_file]} {
    source $hook_file
}

proc run_hook {name args} {
    if {[info procs hook_$name] ne ""} {
        hook_$name {*}$args
    }
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

proc read_kit {corner} {
    read_lef [env_value KIT_TECH_LEF]
    foreach lef [concat [env_value KIT_CELL_LEFS] [env_value MACRO_LEFS]] {
        read_lef $lef
    }
    foreach lib [concat [env_value KIT_LIBS_$corner] [env_value MACRO_LIBS_$corner]] {
        read_liberty $lib
    }
}

# Several corners in one session, named ss, tt or ff, for the repairs that
# must see slow setup and fast hold at once
proc read_kit_corners {corners} {
    define_corners {*}[string tolower $corners]
    read_lef [env_value KIT_TECH_LEF]
    foreach lef [concat [env_value KIT_CELL_LEFS] [env_value MACRO_LEFS]] {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib [concat [env_value KIT_LIBS_$corner] [env_value MACRO_LIBS_$corner]] {
            read_liberty -corner [string tolower $corner] $lib
        }
    }
}

# Wire values for estimates
# Signals take the mid-stack layers that carry the long data wires. The
# clock takes M5 alone: the kit's own clock value (51 ohm/um) is well above
# M5's 19 ohm/um and builds a deeper tree than routing needs.
proc set_wire_values {} {
    source [env_value KIT_RC]
    set_wire_rc -signal -layers {M4 M5}
    set_wire_rc -clock -layer M5
}

# A name in the constraints that matches nothing stops the run
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::flow_sdc
    }
    with_output_to_variable report {
        read_sdc $sdc
    }
    puts -nonewline $report
    set misses [regexp -all -line -inline {^.*\mnot found\M.*$} $report]
    if {[llength $misses]} {
        error "setup: [llength $misses] names in $sdc match nothing"
    }
    set_wire_values
    set_dont_use [env_value KIT_DONT_USE]
    run_hook after_constraints
}

# A stage after the clock tree sets ::clock_tree_built first, so that the
# port delays count from the tree's mean arrival
proc load_stage {stage {corners ""}} {
    if {$corners eq ""} {
        set corners $::flow_corner
    }
    if {[llength $corners] > 1} {
        read_kit_corners $corners
    } else {
        read_kit $corners
    }
    read_db $::build_dir/$stage.odb
    read_constraints
}

# Parasitics of the routed wires by the kit's extraction rules (one set for
# every corner), kept as SPEF, which is how the timer takes them
proc extract_wires {spef} {
    extract_parasitics -ext_model_file [env_value KIT_RCX]
    write_spef $spef
    read_spef $spef
}

# ----------------------------------------------------------------------------
# Saving
# ----------------------------------------------------------------------------

proc save_stage {stage args} {
    write_db $::build_dir/$stage.odb
    if {"def" in $args} {
        write_def $::build_dir/$stage.def
    }
    if {"verilog" in $args} {
        write_verilog -remove_cells [list [env_value KIT_TAP_CELL]] $::build_dir/$stage.v
    }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# Instances whose master is a block (macros), by master name
proc macros_of {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Standard-cell and macro area of the netlist in um2
proc netlist_area {} {
    set cells 0.0
    set blocks 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set blocks [expr {$blocks + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $blocks]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {stage} {
    set file $::build_dir/$stage.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set tns [total_negative_slack -max]
    puts [format "%s: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
        $stage $setup $tns $hold]
    return [list $setup $tns $hold]
}

# Share of standard cells in the second threshold flavour (taps aside)
proc report_vt_share {limit} {
    set cells 0
    set fast 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr fast
        }
    }
    set share [expr {double($fast) / $cells}]
    puts [format "cells %d, SLVT %d (%.1f%%, limit %.0f%%)" $cells $fast [expr {100 * $share}] [expr {100 * $limit}]]
    if {$share > $limit} {
        error "vt share: SLVT above its limit"
    }
}
