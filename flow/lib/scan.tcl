# ----------------------------------------------------------------------------
# scan.tcl    scan swap and chain wiring in the database
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Plain master to scan master, for every threshold flavour in use
proc scan_twins {} {
    set database [ord::get_db]
    set twins [dict create]
    foreach pair [env_value KIT_SCAN_SWAP] {
        lassign [split $pair :] plain scan
        foreach lib [$database getLibs] {
            foreach master [$lib getMasters] {
                if {[regexp "^${plain}_(ASAP7_75t_\[A-Z\]+)$" [$master getName] -> flavour]} {
                    set twin [$database findMaster ${scan}_$flavour]
                    if {$twin eq "NULL"} {
                        error "scan swap: no ${scan}_$flavour for [$master getName]"
                    }
                    dict set twins [$master getName] $twin
                }
            }
        }
    }
    return $twins
}

# Plain flops to scan twins, by name, nets and place. The twin's scan input
# stays open until the stitch.
proc swap_scan_flops {enable_port} {
    set enable_net [[[block] findBTerm $enable_port] getNet]
    set twins [scan_twins]
    set swapped 0
    foreach inst [[block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twins $master_name]} {
            continue
        }
        set name [$inst getName]
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set nets [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create [block] [dict get $twins $master_name] $name]
        dict for {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SE] connect $enable_net
        if {$status ne "NONE"} {
            $twin setLocation {*}$location
            $twin setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

# Flops without a scan input, clock gates aside
proc unscanned_flops {} {
    set found {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master isSequential] && [$master findMTerm SI] eq "NULL"
                && ![string match ICG* [$master getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Net of a port, made where it has none
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Each flop's scan input takes the net before it; returns the last net. A
# level may name a proc that gives the net a flop passes on.
proc chain_through {net order {source ""}} {
    foreach inst $order {
        [$inst findITerm SI] connect $net
        if {$source eq ""} {
            set net [output_net $inst QN]
        } else {
            set net [$source $inst]
        }
    }
    return $net
}

# The scan outputs are tied low in the RTL: their drivers go, and so does a
# tie cell that is left without loads
proc drop_drivers {net} {
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend inputs [$pin getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
    }
    foreach input [lsort -unique $inputs] {
        set loads 0
        set drivers {}
        foreach iterm [$input getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {$loads == 0 && [llength [$input getBTerms]] == 0} {
            foreach driver $drivers {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $input
        }
    }
}

# Buffer from the chain's end to its scan output, on the last flop; the
# port's net, unless given, is the port's own with its RTL drivers gone
proc end_chain {chain net tail {out_net ""}} {
    if {$out_net eq ""} {
        set out_net [port_net "$::scan_out_port\[$chain\]"]
        drop_drivers $out_net
    }
    set master [[ord::get_db] findMaster $::scan_out_buffer]
    set buffer [odb::dbInst_create [block] $master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$tail getLocation]
    $buffer setPlacementStatus PLACED
}
