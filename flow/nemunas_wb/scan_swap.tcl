# ----------------------------------------------------------------------------
# scan_swap.tcl    scan twins for the top's plain flops
# ----------------------------------------------------------------------------
# The TAP's registers with an asynchronous reset have no twin and are
# scanned by the RTL's mux instead.

source flow/lib/scan.tcl

proc rtl_scanned {name} {
    foreach pattern $::scan_rtl_flops {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped [swap_scan_flops $scan_enable_port]

# Every other flop must now have a scan input
set rtl_count 0
set left {}
foreach inst [unscanned_flops] {
    if {[rtl_scanned [$inst getName]]} {
        incr rtl_count
    } else {
        lappend left "[$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "scan swap: $swapped flops swapped, $rtl_count scanned by the RTL"
if {[llength $left]} {
    error "scan swap: flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
