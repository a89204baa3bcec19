# ----------------------------------------------------------------------------
# flat.tcl    flat timing of the top and its slices, one mode
# ----------------------------------------------------------------------------
# Each slice is linked from its own netlist and takes its own SPEF on its
# instance path, so paths into, out of and inside the slices are timed on
# one propagated tree. The run fails on any negative slack.

source flow/lib/env.tcl

set mode       [env_value FLAT_MODE]
set sdc        [env_value FLAT_SDC]
set report     [env_value FLAT_REPORT]
set top_name   [env_value FLAT_TOP]
set slice_name [env_value FLAT_SLICE]
set corners    {ss ff}

# A cut of the core clock's period, to see the check fail: each value the
# SDC gives clk_period is scaled
if {[info exists ::env(FLAT_PERIOD_SCALE)]} {
    proc scale_period {args} {
        trace remove variable ::clk_period write scale_period
        set ::clk_period [expr {$::clk_period * $::env(FLAT_PERIOD_SCALE)}]
        trace add variable ::clk_period write scale_period
    }
    trace add variable ::clk_period write scale_period
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

define_corners {*}$corners
read_lef [env_value KIT_TECH_LEF]
foreach lef [concat [env_value KIT_CELL_LEFS] [env_value MACRO_LEFS]] {
    read_lef $lef
}
foreach corner $corners {
    set upper [string toupper $corner]
    foreach lib [concat [env_value KIT_LIBS_$upper] [env_value MACRO_LIBS_$upper]] {
        read_liberty -corner $corner $lib
    }
}
read_verilog [env_value FLAT_TOP_NETLIST]
read_verilog [env_value FLAT_SLICE_NETLIST]
link_design -hier $top_name

# The slices' instance names come from the top's netlist, since the
# timer's cell queries see only the flattened leaf cells
set handle [open [env_value FLAT_TOP_NETLIST]]
set slices [lmap {match name} [regexp -all -inline -line "^\\s*$slice_name\\s+(\\S+)\\s*\\(" [read $handle]] {set name}]
close $handle
puts "flat: [llength $slices] copies of $slice_name linked from [env_value FLAT_SLICE_NETLIST]"
if {![llength $slices]} {
    error "flat: no instance of $slice_name"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The SDC counts port budgets from the mean arrival of the propagated tree,
# so the wires are read first. Its loads on the ports then need the top's
# parasitics read again.
proc read_parasitics {with_slices} {
    foreach corner $::corners {
        read_spef -corner $corner [env_value FLAT_TOP_SPEF]
        if {$with_slices} {
            foreach slice $::slices {
                read_spef -corner $corner -path $slice [env_value FLAT_SLICE_SPEF]
            }
        }
    }
}
read_parasitics 1

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics 0

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

# Skew over the top's and the slices' registers together
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report

set failures {}
foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "flat: %-8s %s setup %8.1f ps, hold %8.1f ps" $mode $corner $setup $hold]
    if {$setup < 0} {
        lappend failures "setup at $corner"
    }
    if {$hold < 0} {
        lappend failures "hold at $corner"
    }
}
if {[llength $failures]} {
    error "flat: $mode misses [join $failures {, }] (paths in $report)"
}
puts "flat: $mode passes"
