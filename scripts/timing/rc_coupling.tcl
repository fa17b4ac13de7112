# Global-route segments, gcell grid, track grid and the router's own usage of one database
# Environment: COUPLING_ODB (globally routed database), COUPLING_OUT (folder)

read_db $::env(COUPLING_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {![grt::have_routes]} {
    puts "rc_coupling: no global route in $::env(COUPLING_ODB)"
    exit 1
}
set folder $::env(COUPLING_OUT)

# Segments, as the parasitics estimator reads them
grt::write_segments $folder/segments.txt
if {![file exists $folder/segments.txt] || ![file size $folder/segments.txt]} {
    puts "rc_coupling: no segments written"
    exit 1
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts "rc_coupling: no gcell grid in $::env(COUPLING_ODB)"
    exit 1
}
set x_lines [$grid getGridX]
set y_lines [$grid getGridY]

set out [open $folder/grid.txt w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "gcell_x $x_lines"
puts $out "gcell_y $y_lines"

# Tracks of each routing layer across its preferred direction
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} continue
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set coordinates [$tracks getGridY]
    } else {
        set coordinates [$tracks getGridX]
    }
    puts $out "layer [$layer getName] [$layer getDirection] [$layer getWidth] [$layer getSpacing]"
    puts $out "tracks [$layer getName] $coordinates"
}

# Non-default rules by net
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} { puts $out "rule [$net getName] [$rule getName]" }
}
close $out

# The router's capacity and usage by gcell, where it kept them in the database
set out [open $folder/usage.txt w]
set columns [expr {[llength $x_lines] - 1}]
set rows [expr {[llength $y_lines] - 1}]
set stored 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set capacity [$grid getCapacity $layer $x $y]
            set usage [$grid getUsage $layer $x $y]
            if {$capacity == 0 && $usage == 0} continue
            puts $out "[$layer getName] $x $y $capacity $usage"
            incr stored
        }
    }
}
close $out
puts "rc_coupling: $stored gcell entries with capacity or usage"
puts "rc_coupling: wrote $folder"
exit 0
