# ----------------------------------------------------------------------------
# scan_swap.tcl    scan twins for the top's plain flops
# ----------------------------------------------------------------------------
# The twin keeps the flop's name, place and nets, and its scan enable goes
# to the scan enable port. The TAP's registers with an asynchronous reset
# have no twin and are scanned by the RTL's mux instead.

set database [ord::get_db]
set scan_enable_net [[[block] findBTerm $scan_enable_port] getNet]

proc rtl_scanned {name} {
    foreach pattern $::scan_rtl_flops {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Plain master to scan master, for every threshold flavour in use
set twins [dict create]
foreach pair [env_value KIT_SCAN_SWAP] {
    lassign [split $pair :] plain scan
    foreach lib [$database getLibs] {
        foreach cell [$lib getMasters] {
            if {[regexp "^${plain}_(ASAP7_75t_\[A-Z\]+)$" [$cell getName] -> flavour]} {
                set twin [$database findMaster ${scan}_$flavour]
                if {$twin eq "NULL"} {
                    error "scan swap: no ${scan}_$flavour for [$cell getName]"
                }
                dict set twins [$cell getName] $twin
            }
        }
    }
}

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
    [$twin findITerm SE] connect $scan_enable_net
    if {$status ne "NONE"} {
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
    }
    incr swapped
}

# Every other flop must now have a scan input; clock gates are no flops
set rtl_count 0
set left {}
foreach inst [[block] getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock] || ![$cell isSequential] || [$cell findMTerm SI] ne "NULL"
            || [string match ICG* [$cell getName]]} {
        continue
    }
    if {[rtl_scanned [$inst getName]]} {
        incr rtl_count
    } else {
        lappend left "[$inst getName] ([$cell getName])"
    }
}
puts "scan swap: $swapped flops swapped, $rtl_count scanned by the RTL"
if {[llength $left]} {
    error "scan swap: flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
