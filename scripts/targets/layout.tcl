# Threshold voltages, wire layers and reserved M7 bands: TARGET_LEVEL, TARGET_ODB and TARGET_CONFIG set

foreach name {TARGET_LEVEL TARGET_ODB TARGET_CONFIG} {
    if {![info exists ::env($name)]} { puts "error $name is not set"; exit 1 }
}
set level $::env(TARGET_LEVEL)
if {$level ni {partition top}} { puts "error unknown level $level"; exit 1 }
foreach path [list $::env(TARGET_ODB) $::env(TARGET_CONFIG)] {
    if {![file readable $path]} { puts "error cannot read $path"; exit 1 }
}

read_db $::env(TARGET_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [expr {$value / $::dbu}] }

# Threshold voltage of every standard cell
# Taps, fill and decap are counted apart from the logic cells, since they carry no function.
set logic_cells 0
set logic_slvt 0
set physical_cells 0
set physical_slvt 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
        lappend unknown $name
        continue
    }
    set slvt [expr {$vt eq "SL"}]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        incr physical_cells
        incr physical_slvt $slvt
    } else {
        incr logic_cells
        incr logic_slvt $slvt
    }
}
puts "figure slvt_logic $logic_slvt $logic_cells"
puts "figure slvt_all [expr {$logic_slvt + $physical_slvt}] [expr {$logic_cells + $physical_cells}]"
puts "figure unknown_vt [llength $unknown] [lsort -unique $unknown]"

# Reserved M7 bands, from the floorplan geometry the top was built with
set bands {}
set m7 [$tech findLayer M7]
if {$level eq "top"} {
    set config [open $::env(TARGET_CONFIG)]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^\s*export\s+(CHANNEL_WIDTH|STRIP_HEIGHT|NORTH_BAND|M7_RESERVED_BANDS)\s*\??=\s*(\S+)} $line -> key value]} {
            if {![info exists ::env($key)]} { set ::env($key) $value }
        }
    }
    close $config
    source [file join [file dirname [file normalize [info script]]] .. .. flow top geometry.tcl]
    set partition [[ord::get_db] findMaster lompoc_partition]
    if {$partition eq "NULL"} { puts "error no lompoc_partition master in the database"; exit 1 }
    set geometry [top_geometry [um [$partition getWidth]] [um [$partition getHeight]]]
    set die_width [um [[$block getDieArea] dx]]
    puts [format "figure geometry_die %.3f %.3f" $die_width [lindex [dict get $geometry die] 2]]
    foreach band [dict get $geometry reserved_bands] {
        lassign $band left right
        lappend bands [list [expr {round($left * $dbu)}] [expr {round($right * $dbu)}]]
    }
    set reserved 0.0
    foreach band $bands { set reserved [expr {$reserved + [um [expr {[lindex $band 1] - [lindex $band 0]}]]}] }
    set tracks 0
    set tracks_reserved 0
    set grid [$block findTrackGrid $m7]
    if {$grid ne "NULL"} {
        foreach x [$grid getGridX] {
            incr tracks
            foreach band $bands {
                if {$x > [lindex $band 0] && $x < [lindex $band 1]} { incr tracks_reserved; break }
            }
        }
    }
    puts [format "figure m7_bands %d %.2f %d %d" [llength $bands] [expr {100.0 * $reserved / $die_width}] $tracks_reserved $tracks]
}

# Length of an M7 wire that lies in a reserved band, from its centre line and half width. The bands run
# the full height, so a vertical wire counts whole when its width overlaps a band and a horizontal one by
# the overlap of its centre line.
proc overlap {low high} {
    set total 0
    foreach band $::bands {
        lassign $band left right
        set inside [expr {min($high, $right) - max($low, $left)}]
        if {$inside > 0} { incr total $inside }
    }
    return $total
}

proc band_length {x0 y0 x1 y1 half} {
    if {$x0 == $x1} {
        return [expr {[overlap [expr {$x0 - $half}] [expr {$x0 + $half}]] > 0 ? abs($y1 - $y0) : 0}]
    }
    return [overlap [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
}

proc add {array_name key value} {
    upvar $array_name totals
    if {![info exists totals($key)]} { set totals($key) 0 }
    set totals($key) [expr {$totals($key) + $value}]
}

# Routed wires of a net, decoded path by path into lengths by layer and M7 in the bands
set opcodes {}
foreach opcode {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set opcodes [set odb::dbWireDecoder_$opcode] $opcode
}
set decoder [odb::dbWireDecoder]
proc decode {wire array_name band_name} {
    upvar #0 $array_name totals $band_name band
    $::decoder begin $wire
    set layer ""
    set last {}
    while {1} {
        set opcode [dict get $::opcodes [$::decoder next]]
        switch -- $opcode {
            END_DECODE break
            PATH - VWIRE {
                set layer [$::decoder getLayer]
                set last {}
            }
            JUNCTION - SHORT {
                set layer [$::decoder getLayer]
                set last [lrange [$::decoder getPoint] 0 1]
            }
            POINT - POINT_EXT {
                set point [lrange [$::decoder getPoint] 0 1]
                if {[llength $last]} {
                    lassign $last x0 y0
                    lassign $point x1 y1
                    add totals [$layer getName] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                    if {$layer eq $::m7 && [llength $::bands]} {
                        add band M7 [band_length $x0 $y0 $x1 $y1 [expr {[$layer getWidth] / 2}]]
                    }
                } else {
                    add totals [$layer getName] 0
                }
                set last $point
            }
            VIA - TECH_VIA {
                set via [expr {$opcode eq "VIA" ? [$::decoder getVia] : [$::decoder getTechVia]}]
                set ends [list [$via getBottomLayer] [$via getTopLayer]]
                foreach end $ends { add totals [$end getName] 0 }
                set layer [$::decoder getLayer]
                if {[llength $last] && $::m7 in $ends && [llength $::bands]} {
                    lassign $last x y
                    set box [$via getBBox]
                    if {[overlap [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]] > 0} { add band vias 1 }
                }
            }
            RECT {
                add totals [[$::decoder getLayer] getName] 0
            }
        }
    }
}

array set signal {}
array set signal_band {}
array set supply {}
array set supply_band {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} {
        decode $wire supply supply_band
    } else {
        decode $wire signal signal_band
    }
}

# Supply wires, from the special wiring
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                foreach end [list [$via getBottomLayer] [$via getTopLayer]] { add supply [$end getName] 0 }
                continue
            }
            set layer [$box getTechLayer]
            add supply [$layer getName] [expr {max([$box getDX], [$box getDY])}]
            if {$layer eq $m7 && [llength $bands]} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$box getDY] >= [$box getDX]} {
                    add supply_band M7 [band_length $x [$box yMin] $x [$box yMax] [expr {[$box getDX] / 2}]]
                } else {
                    add supply_band M7 [band_length [$box xMin] $y [$box xMax] $y [expr {[$box getDY] / 2}]]
                }
            }
        }
    }
}

# Layers by routing level, lowest first
proc layer_report {kind array_name} {
    upvar $array_name totals
    set levels {}
    foreach name [array names totals] {
        set layer [$::tech findLayer $name]
        if {[$layer getType] ne "ROUTING"} continue
        lappend levels [list [$layer getRoutingLevel] $name [um $totals($name)]]
    }
    set levels [lsort -integer -index 0 $levels]
    set text "figure ${kind}_layers [llength $levels]"
    foreach entry $levels { append text [format " %s %.1f" [lindex $entry 1] [lindex $entry 2]] }
    puts $text
}
layer_report signal signal
layer_report supply supply

proc band_report {kind array_name band_name} {
    upvar $array_name totals $band_name band
    set total [expr {[info exists totals(M7)] ? [um $totals(M7)] : 0.0}]
    set inside [expr {[info exists band(M7)] ? [um $band(M7)] : 0.0}]
    set vias [expr {[info exists band(vias)] ? $band(vias) : 0}]
    puts [format "figure m7_%s %.2f %.2f %d" $kind $inside [expr {$total - $inside}] $vias]
}
if {$level eq "top"} {
    band_report signal signal signal_band
    band_report supply supply supply_band
}
puts "figure done"
exit 0
