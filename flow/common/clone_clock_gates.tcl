# Clock gates cloned by region, before the tree
# A clock gate whose registers lie far apart gets a long gated net, and the builder then clocks its
# registers well after the free ones (150 ps at the top's L2 interface), which no hold repair mends.
# Each gate is copied into every CLOCK_GATE_REGION square that holds its registers, the copy placed
# among them and sharing the gate's enable, so the tree reaches every gate at leaf level and only
# short nets remain behind them.

set block [ord::get_db_block]
set region [expr {round($::env(CLOCK_GATE_REGION) * [$block getDbUnitsPerMicron])}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set cloned 0
set split 0
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set groups [dict create]
    foreach sink [$net getITerms] {
        if {$sink eq $output} continue
        lassign [$sink getAvgXY] found x y
        dict lappend groups [list [expr {$x / $region}] [expr {$y / $region}]] [list $sink $x $y]
    }
    if {[dict size $groups] < 2} continue
    incr split

    # The group nearest the gate keeps it
    lassign [$gate getLocation] gate_x gate_y
    set keep ""
    set best inf
    dict for {cell members} $groups {
        lassign [lindex $members 0] sink x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $best} {
            set best $distance
            set keep $cell
        }
    }

    set copy 0
    dict for {cell members} $groups {
        if {$cell eq $keep} continue
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region_$copy"]
        set clone_net [odb::dbNet_create $block "[$net getName]_region_$copy"]
        foreach terminal [$gate getITerms] {
            set name [[$terminal getMTerm] getName]
            if {$name eq "GCLK"} {
                [$clone findITerm GCLK] connect $clone_net
            } elseif {[$terminal getNet] ne "NULL" && ![[$terminal getNet] isSpecial]} {
                [$clone findITerm $name] connect [$terminal getNet]
            }
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign $member sink x y
            $sink disconnect
            $sink connect $clone_net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $clone setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
        $clone setPlacementStatus PLACED
        incr copy
        incr cloned
    }
}
puts "clone_clock_gates: $split of [llength $gates] clock gates split by ${::env(CLOCK_GATE_REGION)} um squares, $cloned copies added"
