# ----------------------------------------------------------------------------
# synth.tcl    gatesyn synthesis of one block from the environment
# ----------------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top      [setting SYNTH_TOP]
set netlist  [setting SYNTH_NETLIST]
set reports  [setting SYNTH_REPORTS [file dirname $netlist]]
set threads  [setting SYNTH_THREADS 4]

set_thread_count $threads

# Libraries
# The first file sets the time unit, so the standard cells (ps) come first
# and the macro views (ns) last.
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
    set_dont_use $::env(SYNTH_DONT_USE)
}

# Register policy
# Registers keep their names and polarity so that equivalence and the
# sign-off rtl check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_options [list -top $top]
foreach dir [setting SYNTH_INCLUDE "."] {
    lappend rtl_options -include $dir
}
foreach parameter [setting SYNTH_PARAMS "-"] {
    if {$parameter ne "-"} {
        lappend rtl_options -parameter $parameter
    }
}
foreach box [setting SYNTH_BLACKBOXES "-"] {
    if {$box ne "-"} {
        lappend rtl_options -blackbox $box
    }
}
read_rtl {*}$rtl_options {*}[setting SYNTH_FILES]
link_design $top

# Layout estimate
# A block whose ports get no buffers in layout says so here, so that the
# port paths are built for the pins as they stand. Where port delays count
# from the registers' mean clock arrival, the tree's depth must not count
# against them, so the estimate takes the clock as arriving at once.
set figures {}
if {[setting SYNTH_PORT_CLOCK source] eq "registers"} {
    lappend figures latency 0
}
if {[setting SYNTH_PORT_BUFFERS yes] eq "no"} {
    set_layout_estimate -no_port_buffers -figures $figures
} elseif {[llength $figures]} {
    set_layout_estimate -figures $figures
}

# Constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Build
set build_options [list -effort [setting SYNTH_EFFORT medium]]
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    file mkdir $::env(SYNTH_STAGES)
    lappend build_options -stages $::env(SYNTH_STAGES)
}
synthesize {*}$build_options

# Results
report_results
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_paths.rpt
report_estimate -path_count 4 > $reports/synth_estimate.rpt
report_design_area
write_netlist -noattr $netlist
