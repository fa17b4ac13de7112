# lompoc_dae clock mux at the middle of the strip, beside the taps

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set partition_master [[ord::get_db] findMaster lompoc_partition]
set geometry [top_geometry \
    [ord::dbu_to_microns [$partition_master getWidth]] \
    [ord::dbu_to_microns [$partition_master getHeight]]]
set center_x [dict get $geometry center_x]
lassign [dict get $geometry strip] strip_left strip_bottom strip_right strip_top

# The mux cells go to the middle of the strip and stay there, so the trunks to the four
# partition clock pins and to the strip's registers start from one point.
set mux_cells {}
foreach inst [$block getInsts] {
    if {[string match *clock_mux* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        lappend mux_cells $inst
    }
}
if {![llength $mux_cells]} {
    utl::error FLW 903 "floorplan: no standard cell inside the clock_mux wrapper"
}
set mux_y [ord::microns_to_dbu [expr {($strip_bottom + $strip_top) / 2.0}]]
set mux_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $mux_y && [$box yMax] > $mux_y} { set mux_row $row }
}
set site_width [[$mux_row getSite] getWidth]
set row_left [[$mux_row getBBox] xMin]
set row_bottom [[$mux_row getBBox] yMin]

# The first free span of sites from the center eastward, clear of the taps
set mux_width 0
foreach inst $mux_cells { incr mux_width [[$inst getMaster] getWidth] }
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [lsearch -exact $mux_cells $inst] >= 0} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $row_bottom && [$box yMax] > $row_bottom} { lappend taken [list [$box xMin] [$box xMax]] }
}
set mux_x [expr {$row_left + ([ord::microns_to_dbu $center_x] - $row_left) / $site_width * $site_width}]
set moved 1
while {$moved} {
    set moved 0
    foreach span $taken {
        lassign $span left right
        if {$mux_x < $right && $mux_x + $mux_width > $left} {
            set mux_x [expr {$row_left + ($right - $row_left + $site_width - 1) / $site_width * $site_width}]
            set moved 1
        }
    }
}

foreach inst $mux_cells {
    $inst setOrient [$mux_row getOrient]
    $inst setLocation $mux_x $row_bottom
    $inst setPlacementStatus FIRM
    set mux_x [expr {$mux_x + [[$inst getMaster] getWidth]}]
    utl::info FLW 904 [format "floorplan: clock mux cell %s at %.3f %.3f um" [$inst getName] \
        [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
}

# Port buffers of the mux inputs
# The flow buffers every other input port, but leaves clock ports and the mux select alone. Each of
# clk, scan_clk and scan_mode gets a buffer beside the mux, so no port drives a mux input directly.
set port_buffer_master [[ord::get_db] findMaster [lindex $::env(PORT_BUFFER) 0]]
set buffer_x [lindex [[lindex $mux_cells 0] getLocation] 0]
set buffer_row_y [expr {$row_bottom + [[$mux_row getBBox] dy]}]
foreach port_name {clk scan_clk scan_mode} {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} { utl::error FLW 905 "floorplan: no port $port_name" }
    set port_net [$bterm getNet]
    set buffered_net [odb::dbNet_create $block ${port_name}_buffered]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    set buffer [odb::dbInst_create $block $port_buffer_master ${port_name}_port_buffer]
    foreach terminal [$buffer getITerms] {
        if {[$terminal isInputSignal]} { $terminal connect $port_net }
        if {[$terminal isOutputSignal]} { $terminal connect $buffered_net }
    }
    $buffer setLocation $buffer_x $buffer_row_y
    $buffer setPlacementStatus PLACED
    set buffer_x [expr {$buffer_x + [$port_buffer_master getWidth]}]
    utl::info FLW 906 "floorplan: $port_name buffered by [$buffer getName]"
}
