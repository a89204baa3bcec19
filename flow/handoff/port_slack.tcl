# ----------------------------------------------------------------------------
# port_slack.tcl    port slacks of a routed block under one SDC, one corner
# ----------------------------------------------------------------------------
# Times the routed block at FLOW_CORNER on its extracted wires under the SDC
# PORT_SDC and writes PORT_OUT.tsv, the worst setup and hold slack at every
# data port. With PORT_RESOLVE set, the SDC is a mode file of the project's,
# whose port budgets call the sign-off helper's at_mean_arrival: each call's
# answer (the clock and its reference pin) goes to PORT_OUT.pins, for the
# hand-off SDC that names the pins outright. Clocks whose budgets the mode
# does not ask for are resolved after the SDC, so that every call in the
# files has an answer.

source flow/lib/setup.tcl

set sdc     [env_value PORT_SDC]
set out     [env_value PORT_OUT]
set resolve [env_value PORT_RESOLVE 0]
set corner  [env_value FLOW_CORNER]
set helper  [file normalize [env_value PORT_HELPER /opt/signoff/sdc.tcl]]

# Every answer of the helper, in call order: {clock pin}, the pin - where
# the answer names the clock alone
set ::resolved {}

proc record_arrival {clock answer} {
    set pin ""
    foreach {option value} $answer {
        if {$option eq "-reference_pin"} {
            set pin [get_full_name $value]
        }
    }
    # A clock with no register on its tree in this mode (tck while the TAP
    # runs on clk) has no reference pin: the helper gives its name alone
    if {$pin eq ""} {
        if {$answer ne [list -clock $clock]} {
            error "port_slack: at_mean_arrival $clock gave neither a reference pin nor the clock alone ($answer)"
        }
        set pin -
    }
    lappend ::resolved [list $clock $pin]
}

# The helper is sourced by the SDC; each time, its at_mean_arrival is
# wrapped so that the answers are kept
if {$resolve} {
    rename ::source ::port_slack_source
    proc ::source {args} {
        set result [uplevel 1 [list ::port_slack_source {*}$args]]
        if {[file normalize [lindex $args end]] eq $::helper} {
            rename ::at_mean_arrival ::port_slack_at_mean_arrival
            proc ::at_mean_arrival {clock} {
                set answer [::port_slack_at_mean_arrival $clock]
                record_arrival $clock $answer
                return $answer
            }
        }
        return $result
    }
}

# Wires first: the helper counts from the propagated tree on them. The
# SDC's port loads then need the parasitics read again.
set ::clock_tree_built 1
read_kit $corner
read_def [env_value FLOW_DEF]
read_spef [env_value FLOW_SPEF]
# Read as sign-off reads it, outside the flow's read_constraints, whose
# captured output would hide an error in the helper. The recipe fails the
# session on a name that matches nothing.
set failed [catch {read_sdc $sdc} message]
if {$failed} {
    error "port_slack: $sdc: $message"
}
read_spef [env_value FLOW_SPEF]

if {$resolve} {
    set asked [lsort -unique [lmap entry $::resolved {lindex $entry 0}]]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {$name ni $asked} {
            record_arrival $name [::port_slack_at_mean_arrival $name]
        }
    }
    set handle [open $out.pins w]
    foreach entry $::resolved {
        puts $handle [join $entry "\t"]
    }
    close $handle
    puts "port_slack: [llength $::resolved] answers of the helper in $out.pins"
}

# Worst setup and hold slack of every port that is no clock's source
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set handle [open $out.tsv w]
puts $handle "port\tdirection\tsetup_ps\thold_ps"
set count 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set values {}
    foreach property {slack_max slack_min} {
        set value [get_property $port $property]
        if {$value eq "" || $value eq "INF" || abs($value) > 1e20} {
            lappend values none
        } else {
            lappend values [format %.2f $value]
        }
    }
    puts $handle [join [list $name [get_property $port direction] {*}$values] "\t"]
    incr count
}
close $handle
puts "port_slack: $count ports at $corner under $sdc in $out.tsv"

# Paths to or from the ports that PORT_PATHS names, stage by stage, for a
# look at where two extractions part
set paths [env_value PORT_PATHS none]
if {$paths ne "none"} {
    set handle [open $out.paths w]
    foreach name $paths {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            set ends [list -from $port]
        } else {
            set ends [list -to $port]
        }
        foreach side {max min} {
            with_output_to_variable text {
                report_checks {*}$ends -path_delay $side -format full_clock_expanded \
                    -fields {slew cap input_pins nets} -digits 2
            }
            puts $handle $text
        }
    }
    close $handle
    puts "port_slack: paths of $paths in $out.paths"
}
