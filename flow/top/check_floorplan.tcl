# Holds a floorplanned or placed lompoc_dae database to its floorplan rules: openroad -exit check_floorplan.tcl
# The database is $CHECK_ODB. Every rule prints a line, and any miss makes the exit status 1.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set misses 0

proc result {passed text} {
    global misses
    if {$passed} {
        puts "ok    $text"
    } else {
        puts "MISS  $text"
        incr misses
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]

# Outline
set ratio [expr {$die_width / $die_height}]
result [expr {$ratio >= 2.3 && $ratio <= 2.7}] [format "die %.3f x %.3f um, %.2f to 1" $die_width $die_height $ratio]

# Partitions
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lompoc_partition"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
result [expr {[llength $partitions] == 4}] "[llength $partitions] partitions"
set bottoms {}
foreach inst $partitions {
    set box [$inst getBBox]
    lappend bottoms [$box yMin]
    result [expr {[$inst getOrient] eq "R0"}] "[$inst getName] is [$inst getOrient]"
    result [expr {[um [expr {[$die yMax] - [$box yMax]}]] <= 6.0}] \
        [format "%s top edge %.3f um below the north edge" [$inst getName] [um [expr {[$die yMax] - [$box yMax]}]]]
}
result [expr {[llength [lsort -unique $bottoms]] == 1}] "partitions in one row"
set channels {}
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    lappend channels [format %.3f $channel]
    result [expr {$channel > 0 && $channel <= 12.0}] [format "channel %s to %s %.3f um" \
        [$left getName] [$right getName] $channel]
}

# Plain channels
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
    set box [corners [$inst getBBox]]
    foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
        set channel [list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$left getBBox] yMax]]
        if {[overlaps $box $channel]} { incr intruders }
    }
}
result [expr {$intruders == 0}] "$intruders standard cells in the channels"

# Strip macros
# Their pins are on the west edge of the master, so R0 faces west and MY faces east.
set partition_bottom [lindex [lsort -integer $bottoms] 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" || [$master getName] eq "lompoc_partition"} continue
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set facing [expr {[$inst getOrient] eq "MY" ? "east" : ([$inst getOrient] eq "R0" ? "west" : "other")}]
    set inward [expr {($facing eq "east" && $middle < $center_x) || ($facing eq "west" && $middle > $center_x)}]
    result $inward "[$inst getName] faces $facing toward the middle"
    result [expr {[$box yMax] <= $partition_bottom}] "[$inst getName] in the south strip"
}

# Cluster's M7 bands
set m7 [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $m7]
set tracks [$grid getGridX]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} { lappend bands [corners $box] }
}
set reserved 0
foreach x $tracks {
    foreach band $bands {
        lassign $band left bottom right top
        if {$x > $left && $x < $right && $bottom <= [$die yMin] && $top >= [$die yMax]} {
            incr reserved
            break
        }
    }
}
set share [expr {100.0 * $reserved / [llength $tracks]}]
result [expr {$share >= 100.0 / 3 - 0.5}] [format "%d of %d M7 tracks in full-height blockages (%.1f%%)" \
    $reserved [llength $tracks] $share]
set trespass 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            foreach band $bands { if {[overlaps [corners $box] $band]} { incr trespass } }
        }
    }
}
result [expr {$trespass == 0}] "$trespass M7 supply shapes inside the blockages"

# Pins
# A core port reaches its partition pin directly or through its port buffer.
proc partition_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "lompoc_partition"} { return $iterm }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {[$other getSigType] ni {POWER GROUND} && $other_net ne "NULL" && $other_net ne $net} {
                foreach far [$other_net getITerms] {
                    if {[[[$far getInst] getMaster] getName] eq "lompoc_partition"} { return $far }
                }
            }
        }
    }
    return ""
}

set misplaced_core 0
set core_pins 0
set south_pins 0
set outside_middle 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[string match core* [$bterm getName]]} {
        incr core_pins
        set partner [partition_iterm [$bterm getNet]]
        # A port that the top drives itself (the issue ports' strand bit) sits on the open pin of the
        # same name.
        if {$partner eq "" && [regexp {^core([0-9]+)_(.*)$} [$bterm getName] -> index rest]} {
            set twin [$block findInst u_partition$index]
            if {$twin ne "NULL"} {
                set twin_iterm [$twin findITerm core_$rest]
                if {$twin_iterm ne "NULL" && [$twin_iterm getNet] ne "NULL" && \
                    [llength [[$twin_iterm getNet] getITerms]] == 1} { set partner $twin_iterm }
            }
        }
        set aligned 0
        if {$partner ne "" && [$box yMax] == [$die yMax]} {
            set partner_box [$partner getBBox]
            set partner_layer [[lindex [[lindex [[$partner getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
            set aligned [expr {$x == ([$partner_box xMin] + [$partner_box xMax]) / 2 && \
                [$partner_layer getName] eq [[$box getTechLayer] getName]}]
        }
        if {!$aligned} { incr misplaced_core }
    } else {
        incr south_pins
        if {[$box yMin] != [$die yMin] || abs($x - $center_x) > [$die dx] / 6} { incr outside_middle }
    }
}
result [expr {$misplaced_core == 0}] "$misplaced_core of $core_pins core pins off their partition pin's track on the north edge"
result [expr {$outside_middle == 0}] "$outside_middle of $south_pins south pins outside the middle third of the south edge"

# Clock mux
set mux_cells 0
foreach inst [$block getInsts] {
    if {![string match *clock_mux* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    incr mux_cells
    set box [$inst getBBox]
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $center_x)}]]
    result [expr {$offset <= 5.0 && [$box yMax] <= $partition_bottom && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
        [format "%s %.2f um from the middle, %s" [$inst getName] $offset [$inst getPlacementStatus]]
}
result [expr {$mux_cells > 0}] "$mux_cells clock mux cells"

# Standard cells stay in the strip and the north port-buffer band
set stray 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
    set box [corners [$inst getBBox]]
    foreach partition $partitions { if {[overlaps $box [corners [$partition getBBox]]]} { incr stray } }
}
result [expr {$stray == 0}] "$stray standard cells over the partitions"

puts "check_floorplan: $misses misses"
exit [expr {$misses ? 1 : 0}]
