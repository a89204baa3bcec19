# ----------------------------------------------------------------------------
# scan_swap.tcl    replace each plain flop by its scan twin
# ----------------------------------------------------------------------------
# The twin keeps the flop's name, place and nets; its scan enable goes to
# the scan enable port, and its scan input stays open until the stitch.

set database [ord::get_db]
set scan_enable_net [[[block] findBTerm $scan_enable_port] getNet]

# Plain master to scan master, for every threshold flavour in use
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

set swapped 0
foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
        continue
    }
    set name [$inst getName]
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
    incr swapped
}

# Every flop must now have a scan input; clock gates are no flops
set left {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && [$master findMTerm SI] eq "NULL"
            && ![string match ICG* [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
puts "scan swap: $swapped flops swapped"
if {[llength $left]} {
    error "scan swap: flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
