# Standard-cell area and pins in square bins of a database, the densest bins first, and a map of the
# south strip. A report, not a check: it says where detailed routing will crowd.
# Environment: DENSITY_ODB (database), DENSITY_BIN (um, default 10), DENSITY_OUT (report file)
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {[info exists ::env(DENSITY_BIN)] ? double($::env(DENSITY_BIN)) : 10.0}]
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / double($dbu) / $bin))}]
array set area {}
array set pins {}
set std 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set cell_area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    set std [expr {$std + $cell_area}]
    incr count
    set key [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}],[expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]
    if {![info exists area($key)]} { set area($key) 0.0; set pins($key) 0 }
    set area($key) [expr {$area($key) + $cell_area}]
    incr pins($key) [llength [$inst getITerms]]
}
if {!$count} { error "density: no placed standard cell in $::env(DENSITY_ODB)" }
set out [open $::env(DENSITY_OUT) w]
puts $out [format "%s: %d standard cells, %.0f um2; bins of %.0f x %.0f um" $::env(DENSITY_ODB) $count $std $bin $bin]
puts $out "densest bins: x,y (bin index), cell area in % of the bin, pins"
set rows {}
foreach key [array names area] { lappend rows [list $key $area($key) $pins($key)] }
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 9] {
    lassign $row key cell_area pin_count
    puts $out [format "  %-8s %5.1f%% %6d" $key [expr {100.0 * $cell_area / ($bin * $bin)}] $pin_count]
}
puts $out "map of the lowest seven rows of bins, cell area in % of the bin"
for {set y 0} {$y < 7} {incr y} {
    set line [format "y%-2d" $y]
    for {set x 0} {$x < $columns} {incr x} {
        set key $x,$y
        append line [format "%3d" [expr {[info exists area($key)] ? int(100.0 * $area($key) / ($bin * $bin)) : 0}]]
    }
    puts $out $line
}
close $out
