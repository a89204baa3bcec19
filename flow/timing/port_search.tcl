# ----------------------------------------------------------------------------
# port_search.tcl    time path searches from and to the top's ports
# ----------------------------------------------------------------------------

source flow/lib/env.tcl

set sdc    [env_value SEARCH_SDC]
set spef   [env_value SEARCH_SPEF]
set sample [env_value SEARCH_SAMPLE]
set start  [clock milliseconds]

proc seconds {since} {
    expr {([clock milliseconds] - $since) / 1000.0}
}

proc step {text} {
    puts [format "port_search: %7.1f s  %s" [seconds $::start] $text]
    flush stdout
}

# ----------------------------------------------------------------------------
# Design at SS
# ----------------------------------------------------------------------------

read_lef [env_value KIT_TECH_LEF]
foreach lef [concat [env_value KIT_CELL_LEFS] [env_value MACRO_LEFS] [env_value SEARCH_BLOCK_LEF]] {
    read_lef $lef
}
foreach lib [concat [env_value KIT_LIBS_SS] [env_value MACRO_LIBS_SS] [env_value SEARCH_BLOCK_LIB_SS]] {
    read_liberty $lib
}
read_def [env_value SEARCH_DEF]
step "design read"

# Constraints between two readings of the wires, as sign-off reads them
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
step "constraints read"
read_spef $spef
report_wns
step "timed"

# ----------------------------------------------------------------------------
# Searches
# ----------------------------------------------------------------------------

# Every n-th port by name, for about the sample's size
proc spread {ports count} {
    set names [lsort [lmap port $ports { get_full_name $port }]]
    set step [expr {max(1, [llength $names] / $count)}]
    set picked {}
    for {set index 0} {$index < [llength $names]} {incr index $step} {
        lappend picked [lindex $names $index]
    }
    return $picked
}

proc timed {label args} {
    set since [clock milliseconds]
    set ends [find_timing_paths {*}$args]
    puts [format "port_search: %-36s %9.3f s  %d ends" $label [seconds $since] [llength $ends]]
    flush stdout
}

foreach {way ports} [list -from [spread [all_inputs -no_clocks] $sample] -to [spread [all_outputs] $sample]] {
    set since [clock milliseconds]
    foreach name $ports {
        find_timing_paths -path_delay min_max $way [get_ports $name]
    }
    set took [seconds $since]
    puts [format "port_search: %-36s %9.4f s a port, %d ports" "each port, $way" \
        [expr {$took / [llength $ports]}] [llength $ports]]
    flush stdout
}

timed "all inputs at once" -path_delay max -from [all_inputs -no_clocks] -group_path_count 10000000
timed "all endpoints" -path_delay max -group_path_count 10000000
foreach clock [all_clocks] {
    foreach side {max min} {
        timed "registers of [get_name $clock] to it, $side" -path_delay $side -group_path_count 10000000 \
            -from [all_registers -clock $clock -clock_pins] -to $clock
    }
}
step "done"
