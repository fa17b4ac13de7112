# Damaged copy of a database for the target checks' own test: DAMAGE, SOURCE_ODB and DAMAGED_ODB set

foreach name {DAMAGE SOURCE_ODB DAMAGED_ODB} {
    if {![info exists ::env($name)]} { puts "damage: $name is not set"; exit 1 }
}
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

switch -- $::env(DAMAGE) {
    slvt {
        # Every other logic cell to its SLVT master
        set swapped 0
        set index 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
            if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} name]} continue
            if {[incr index] % 2} continue
            set slvt [[ord::get_db] findMaster $name]
            if {$slvt eq "NULL"} continue
            if {[$inst swapMaster $slvt]} { incr swapped }
        }
        puts "damage: $swapped cells swapped to SLVT"
    }
    m7_wire {
        # One signal net rerouted as a 20 um M7 wire at DAMAGE_X_FRACTION of the die width
        set fraction [expr {[info exists ::env(DAMAGE_X_FRACTION)] ? $::env(DAMAGE_X_FRACTION) : 0.5}]
        set x [expr {round([$die xMin] + $fraction * [$die dx])}]
        set y [expr {round([$die yMin] + 0.5 * [$die dy])}]
        set net ""
        foreach candidate [$block getNets] {
            if {[$candidate getSigType] eq "SIGNAL" && [llength [$candidate getITerms]] >= 2} { set net $candidate; break }
        }
        if {$net eq ""} { puts "damage: no signal net"; exit 1 }
        set wire [$net getWire]
        if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
        $encoder addPoint $x $y
        $encoder addPoint $x [expr {$y + 20 * $dbu}]
        $encoder end
        puts "damage: [$net getName] rerouted on M7 at x [expr {double($x) / $dbu}] um"
    }
    m7_strap {
        # A 20 um M7 strap on the first power net at DAMAGE_X_FRACTION of the die width
        set fraction [expr {[info exists ::env(DAMAGE_X_FRACTION)] ? $::env(DAMAGE_X_FRACTION) : 0.5}]
        set x [expr {round([$die xMin] + $fraction * [$die dx])}]
        set y [expr {round([$die yMin] + 0.5 * [$die dy])}]
        set net ""
        foreach candidate [$block getNets] {
            if {[$candidate getSigType] eq "POWER"} { set net $candidate; break }
        }
        if {$net eq ""} { puts "damage: no power net"; exit 1 }
        set swire [odb::dbSWire_create $net ROUTED]
        set half [expr {[[[ord::get_db_tech] findLayer M7] getWidth] / 2}]
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + 20 * $dbu}] STRIPE
        puts "damage: M7 strap on [$net getName] at x [expr {double($x) / $dbu}] um"
    }
    clock {
        # One register clocked from the clock port's net, ahead of the tree
        set root [[$block findBTerm clk] getNet]
        set moved ""
        foreach inst [$block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            set pin [$inst findITerm CLK]
            if {[$pin getNet] eq "NULL" || [$pin getNet] eq $root} continue
            $pin disconnect
            $pin connect $root
            set moved [$inst getName]
            break
        }
        if {$moved eq ""} { puts "damage: no register to move"; exit 1 }
        puts "damage: $moved clocked straight from [$root getName]"
    }
    partition_clock {
        # u_partition0 clocked from the clock port's net, ahead of the mux and trunk
        set root [[$block findBTerm clk] getNet]
        set inst [$block findInst u_partition0]
        if {$inst eq "NULL"} { puts "damage: no u_partition0"; exit 1 }
        set pin [$inst findITerm clk]
        $pin disconnect
        $pin connect $root
        puts "damage: u_partition0/clk clocked straight from [$root getName]"
    }
    channel {
        # u_partition3 moved 10 um east
        set inst [$block findInst u_partition3]
        if {$inst eq "NULL"} { puts "damage: no u_partition3"; exit 1 }
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 10 * $dbu}] $y
        $inst setPlacementStatus FIRM
        puts "damage: u_partition3 moved 10 um east"
    }
    default {
        puts "damage: unknown damage $::env(DAMAGE)"
        exit 1
    }
}
write_db $::env(DAMAGED_ODB)
exit 0
