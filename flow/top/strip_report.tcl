# Placed top: strip utilization, density hot spots, global-route congestion and slack

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)

# Strip utilization
# Row area and the area of every placed standard cell on it, taps and endcaps included.
set row_area 0.0
set strip_top 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $strip_top} { set strip_top [$box yMax] }
}
set partition_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lompoc_partition"} {
        set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
    }
}
set strip_row_area 0.0
set band_row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
    if {[$box yMax] <= $partition_bottom} {
        set strip_row_area [expr {$strip_row_area + $area}]
    } else {
        set band_row_area [expr {$band_row_area + $area}]
    }
}
set strip_cell_area 0.0
set band_cell_area 0.0
set strip_cells 0
set band_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]] && ![string match ENDCAP* [$master getType]]} continue
    set box [$inst getBBox]
    set area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    if {[$box yMax] <= $partition_bottom} {
        set strip_cell_area [expr {$strip_cell_area + $area}]
        incr strip_cells
    } else {
        set band_cell_area [expr {$band_cell_area + $area}]
        incr band_cells
    }
}
puts [format "strip: %d cells, %.0f of %.0f um2 of rows, utilization %.1f%%" \
    $strip_cells $strip_cell_area $strip_row_area [expr {100.0 * $strip_cell_area / $strip_row_area}]]
puts [format "north band: %d cells, %.0f of %.0f um2 of rows, utilization %.1f%%" \
    $band_cells $band_cell_area $band_row_area [expr {100.0 * $band_cell_area / $band_row_area}]]

# Density hot spots
# Cell area over row area in 10 um squares of the strip; the five fullest are listed.
set bin [ord::microns_to_dbu 10.0]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $bin - 1) / $bin}]
set bins_cell [dict create]
set bins_row [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $partition_bottom} continue
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
        set right [expr {min([$box xMax], ($x / $bin + 1) * $bin)}]
        set key [list [expr {$x / $bin}] [expr {[$box yMin] / $bin}]]
        dict incr bins_row $key [expr {($right - $x) * [$box dy]}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {BLOCK}} continue
    set box [$inst getBBox]
    if {[$box yMax] > $partition_bottom} continue
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
    dict incr bins_cell $key [expr {[$box getDX] * [$box getDY]}]
}
set density {}
dict for {key area} $bins_cell {
    if {[dict exists $bins_row $key] && [dict get $bins_row $key] > 0} {
        lappend density [list [expr {100.0 * $area / [dict get $bins_row $key]}] $key]
    }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $density] 0 4] {
    lassign $entry percent key
    puts [format "density: %.0f%% in the 10 um square at x %d, y %d um" $percent \
        [expr {[lindex $key 0] * 10}] [expr {[lindex $key 1] * 10}]]
}

# Slack at placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1

# Global-route estimate
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $report_dir/strip_congestion.rpt
