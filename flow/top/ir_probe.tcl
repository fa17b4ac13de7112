# The flow's own estimate of the top's static drop, to compare power grids before routing.
# It is not sign-off: signoff's ir check measures the routed top with the workload's power.
#
#   make -C flow/top ir-probe IR_NET=VSS
#   env: IR_ODB       a placed top (its grid is rebuilt when IR_PDN is given)
#        IR_PDN       optional: a grid script in the form of pdn.tcl, built after pdngen -ripup
#        IR_NET       VDD or VSS
#        IR_SOURCES   a [power] sources file in the form that bump_sources.tcl writes
#        IR_OUT       the voltage file to write
#
# Power: each instance draws a fixed share, so that grids can be compared on one placement. The
# figures are those of T10's sign-off run: about 17.1 mW for each partition, 6.7 mW for each
# fakeregfile_128x64 and 5.7 mW for each fakeregfile_32x46 (the specification's 2.0 and 1.0 mW
# on top of the Liberty view's own), and 12 mW for the strip's logic, spread evenly over its cells.
# Sheet resistances in ohms a square and via resistances in ohms a cut are the kit's extraction
# figures; the platform's LEF leaves M8 and M9 at zero.

foreach name {IR_ODB IR_NET IR_SOURCES IR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "ir_probe: $name is not set" }
}
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[info exists ::env(IR_PDN)] && $::env(IR_PDN) ne ""} {
    pdngen -ripup
    source $::env(IR_PDN)
    pdngen
}

set sheet {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer ohms} $sheet { [$tech findLayer $layer] setResistance $ohms }

set net_name $::env(IR_NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "ir_probe: no net $net_name" }
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance power
set share {lompoc_partition 17.1e-3 fakeregfile_128x64 6.7e-3 fakeregfile_32x46 5.7e-3}
set logic_watts 12.0e-3
set logic {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $share $master]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $share $master]
    } elseif {![string match TAPCELL* $master] && ![string match FILLER* $master]} {
        lappend logic $inst
    }
}
if {![llength $logic]} { error "ir_probe: no logic cells in $::env(IR_ODB)" }
set each [expr {$logic_watts / [llength $logic]}]
foreach inst $logic { psm::set_inst_power $inst [sta::cmd_scene] $each }

# Feed points: the rail's own pins become wires, and a pin is drawn at each point on M9
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_probe_source] }
set pin [odb::dbBPin_create $port]
set points 0
set reading 0
set file [open $::env(IR_SOURCES)]
while {[gets $file line] >= 0} {
    if {[string match "sources.$net_name =*" $line]} { set reading 1; continue }
    if {!$reading} continue
    if {[string match "\]*" [string trim $line]]} break
    if {![regexp {"(M\d)", ([\d.]+), ([\d.]+)} $line -> layer x y]} { error "ir_probe: unread line: $line" }
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - 400}] [expr {$y - 400}] [expr {$x + 400}] [expr {$y + 400}]
    incr points
}
close $file
if {!$points} { error "ir_probe: no sources.$net_name in $::env(IR_SOURCES)" }
$pin setPlacementStatus FIRM
puts "ir_probe: $net_name, [llength $logic] logic cells, $points feed points"
analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)
