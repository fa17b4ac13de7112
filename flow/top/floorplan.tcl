# lompoc_dae floorplan: partitions, strip macros and the cluster's M7 bands

source $::env(FLOW_DIR)/common/scan_swap.tcl
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc require_count {instances count what} {
    if {[llength $instances] != $count} {
        utl::error FLW 901 "floorplan: expected $count $what, found [llength $instances]"
    }
}

# Geometry
set partitions [instances_of $block lompoc_partition]
require_count $partitions 4 "lompoc_partition instances"
set partition_master [[lindex $partitions 0] getMaster]
set geometry [top_geometry \
    [ord::dbu_to_microns [$partition_master getWidth]] \
    [ord::dbu_to_microns [$partition_master getHeight]]]
set center_x [dict get $geometry center_x]
lassign [dict get $geometry strip] strip_left strip_bottom strip_right strip_top
set partition_y [dict get $geometry partition_y]
lassign [dict get $geometry partition_size] partition_width partition_height
utl::info FLW 902 [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channel %.3f um, strip %.3f um" \
    [lindex [dict get $geometry die] 2] [lindex [dict get $geometry die] 3] \
    $partition_width $partition_height [dict get $geometry channel] [expr {$strip_top - $strip_bottom}]]

# Rows
# Rows beside the partitions are removed, so the channels stay plain and the top's
# cells go only into the strip and the port-buffer band along the north edge.
set halo_y $::env(MACRO_ROWS_HALO_Y)
set keep_out_bottom [dbu [expr {$partition_y - $halo_y}]]
set keep_out_top [dbu [expr {$partition_y + $partition_height + $halo_y}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $keep_out_bottom && [$box yMin] < $keep_out_top} {
        odb::dbRow_destroy $row
    }
}

# Partitions
# They sit in a row along the north edge in name order, all R0.
foreach inst $partitions x [dict get $geometry partition_x] {
    place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
}

# Strip macros
# Every fakeregfile has its pins on one long edge, so each macro faces a column of logic
# toward the middle, and the western ones are mirrored. The store-data macros flank the
# L2 pins, the low and middle thirds of the line on the west side next to l2_req_data,
# and the address-register copies stand outermost. None is stacked on another, so the
# strip keeps M2 and M4 for the partitions' buses over two thirds of its height. The
# copies, twice as tall, are also kept out from under the partitions' south pin rows,
# where each bus drops into the strip.
proc store_data_rank {inst} {
    foreach part {low middle high} rank {0 1 2} {
        if {[string match *$part* [$inst getName]]} { return $rank }
    }
    utl::error FLW 906 "floorplan: store-data macro [$inst getName] names no low, middle or high part"
}

set south_ports 0
foreach bterm [$block getBTerms] {
    if {![string match core* [$bterm getName]]} { incr south_ports }
}
set pin_pitch [setting SOUTH_PIN_PITCH 0.144]
set store_data_offset [snap_up [expr {$south_ports * $pin_pitch / 2.0 + 6.0}] 0.432]
set column_width [setting MACRO_LOGIC_COLUMN 12.0]
set macro_y [snap_up $strip_bottom 0.048]

set register_copies [instances_of $block fakeregfile_128x64]
require_count $register_copies 2 "fakeregfile_128x64 instances"
set store_data [instances_of $block fakeregfile_32x46]
require_count $store_data 3 "fakeregfile_32x46 instances"
set store_data [lsort -command {apply {{a b} {expr {[store_data_rank $a] - [store_data_rank $b]}}}} $store_data]
lassign $store_data store_low store_middle store_high
set store_width [ord::dbu_to_microns [[$store_low getMaster] getWidth]]
set copy_width [ord::dbu_to_microns [[[lindex $register_copies 0] getMaster] getWidth]]

set low_x [snap_down [expr {$center_x - $store_data_offset - $store_width}] 0.432]
set middle_x [snap_down [expr {$low_x - $column_width - $store_width}] 0.432]
set west_copy_x [snap_down [expr {$middle_x - $column_width - $copy_width}] 0.432]
set high_x [snap_up [expr {$center_x + $store_data_offset}] 0.432]
set east_copy_x [snap_up [expr {$high_x + $store_width + $column_width}] 0.432]

set pin_rows {}
foreach inst $partitions {
    set bottom [[$inst getBBox] yMin]
    set left {}
    set right {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {[$box yMin] != $bottom} continue
        lappend left [ord::dbu_to_microns [$box xMin]]
        lappend right [ord::dbu_to_microns [$box xMax]]
    }
    lappend pin_rows [list [tcl::mathfunc::min {*}$left] [tcl::mathfunc::max {*}$right]]
}
# The copies, which draw the most current of the strip's macros, are also kept out from under
# the cluster's M7 bands, where the top may draw no M7 strap: under a band a copy's supply came
# through its M6 straps from M7 straps up to 16 um away, and T10's drop analysis found 3.3% (VDD)
# and 4.3% (VSS) at the register files against the top's 2.0%. Each copy moves outward, away
# from the center, until it clears both the pin rows and the bands.
set keep_out {}
foreach row $pin_rows {
    lassign $row left right
    lappend keep_out [list [expr {$left - 2.0}] [expr {$right + 2.0}]]
}
foreach band [dict get $geometry reserved_bands] {
    lassign $band left right
    lappend keep_out [list [expr {$left - 0.2}] [expr {$right + 0.2}]]
}
for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach span $keep_out {
        lassign $span left right
        if {$west_copy_x < $right && $west_copy_x + $copy_width > $left} {
            set west_copy_x [snap_down [expr {$left - $copy_width}] 0.432]
            set moved 1
        }
        if {$east_copy_x < $right && $east_copy_x + $copy_width > $left} {
            set east_copy_x [snap_up $right 0.432]
            set moved 1
        }
    }
    if {!$moved} break
}
if {$moved} {
    utl::error FLW 907 "floorplan: no place for the register-file copies outside the pin rows and M7 bands"
}

place_macro -macro_name [[lindex $register_copies 0] getName] -location [list $west_copy_x $macro_y] -orientation MY
place_macro -macro_name [$store_middle getName] -location [list $middle_x $macro_y] -orientation MY
place_macro -macro_name [$store_low getName] -location [list $low_x $macro_y] -orientation MY
place_macro -macro_name [$store_high getName] -location [list $high_x $macro_y] -orientation R0
place_macro -macro_name [[lindex $register_copies 1] getName] -location [list $east_copy_x $macro_y] -orientation R0

# Cluster's M7 bands
# Each band is widened to whole M7 tracks and blocked over the full die height.
set m7 [$tech findLayer M7]
set m7_pitch [$m7 getPitch]
set m7_grid [$block findTrackGrid $m7]
set m7_offset [lindex [$m7_grid getGridX] 0]
set die_box [$block getDieArea]
set reserved_tracks 0
foreach band [dict get $geometry reserved_bands] {
    lassign $band left right
    set first [expr {int(ceil(([dbu $left] - $m7_offset) / double($m7_pitch)))}]
    set last [expr {int(floor(([dbu $right] - $m7_offset) / double($m7_pitch)))}]
    set x1 [expr {$m7_offset + $first * $m7_pitch - $m7_pitch / 2}]
    set x2 [expr {$m7_offset + $last * $m7_pitch + $m7_pitch / 2}]
    odb::dbObstruction_create $block $m7 $x1 [$die_box yMin] $x2 [$die_box yMax]
    incr reserved_tracks [expr {$last - $first + 1}]
}
set all_tracks [llength [$m7_grid getGridX]]
utl::info FLW 905 [format "floorplan: %d of %d M7 tracks reserved for the cluster (%.1f%%)" \
    $reserved_tracks $all_tracks [expr {100.0 * $reserved_tracks / $all_tracks}]]
