# Pin rows along the die's edges, on the edge's routing tracks

# Bits of the named ports in the listed order, lowest bit first. A name with * stands for
# every port it matches that no earlier call or name took, in alphabetical order.
proc port_bits {names} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set index 0
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        dict lappend found $name [list $index [$bterm getName]]
    }
    set bits {}
    global pins_taken
    if {![info exists pins_taken]} { set pins_taken {} }
    foreach pattern $names {
        set matches [lsort [lsearch -all -inline -glob [dict keys $found] $pattern]]
        if {![llength $matches]} { error "place_pins: no port matches $pattern" }
        foreach name $matches {
            if {$name in $pins_taken} continue
            lappend pins_taken $name
            foreach entry [lsort -integer -index 0 [dict get $found $name]] { lappend bits [lindex $entry 1] }
        }
    }
    return $bits
}

# Places pins left to right from x_start (um) on every step-th track of a vertical layer.
proc place_pin_row {pins edge layer x_start step} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set origin [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
    set pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set length 0.2
    if {$edge eq "top"} {
        set y [expr {[$die yMax] / double($dbu) - $length / 2}]
    } else {
        set y [expr {[$die yMin] / double($dbu) + $length / 2}]
    }
    set track [expr {int(ceil(($x_start - $origin) / $pitch))}]
    foreach pin $pins {
        set x [expr {$origin + $track * $pitch}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $length]
        incr track $step
    }
    return [expr {$origin + ($track - $step) * $pitch}]
}

proc row_width {count layer step} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double([$block getDbUnitsPerMicron])}]
    return [expr {($count - 1) * $step * $pitch}]
}
