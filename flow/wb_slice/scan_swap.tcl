# ----------------------------------------------------------------------------
# scan_swap.tcl    replace each plain flop by its scan twin
# ----------------------------------------------------------------------------

source flow/lib/scan.tcl

set swapped [swap_scan_flops $scan_enable_port]

# Every flop must now have a scan input
set left {}
foreach inst [unscanned_flops] {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
}
puts "scan swap: $swapped flops swapped"
if {[llength $left]} {
    error "scan swap: flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
