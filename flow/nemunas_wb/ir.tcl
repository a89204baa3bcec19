# ----------------------------------------------------------------------------
# ir.tcl    static drop of the routed top, one supply net
# ----------------------------------------------------------------------------
# Each slice's current enters the top's grid over all the nodes of its
# supply pins. The instance powers, sheet resistances and feed points come
# from files that scripts/ir_inputs.py writes.

source flow/lib/env.tcl

set net    [env_value IR_NET]
set inputs [env_value IR_INPUTS]

read_db [env_value IR_DB]

# Sheet resistances (ohm a square) and via resistances (ohm a cut)
set tech [ord::get_db_tech]
set fh [open $inputs/ohms.txt]
while {[gets $fh line] >= 0} {
    lassign $line layer ohms
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} {
        error "ir: no layer $layer"
    }
    $found setResistance $ohms
}
close $fh

set fh [open $inputs/volts.txt]
set_pdnsim_net_voltage -net VDD -voltage [string trim [read $fh]]
close $fh
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance powers of the workload, named without escapes
set names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set count 0
set fh [open $inputs/watts.txt]
while {[gets $fh line] >= 0} {
    set watts [lindex [split $line] end]
    set name [string range $line 0 end-[expr {[string length $watts] + 1}]]
    if {![dict exists $names $name]} {
        error "ir: no instance $name"
    }
    set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
    incr count
}
close $fh
puts "ir: powers on $count instances"

analyze_power_grid -net $net -vsrc $inputs/$net.vsrc \
    -voltage_file [env_value IR_OUT]/$net.voltage.csv
