# Holds a placed database and its flow settings to the floorplan and scan targets of the specification.
# openroad -exit -no_init scripts/check_floorplan.tcl with CHECK_LEVEL (partition or top), CHECK_ODB and
# CHECK_CONFIG (the level's ORFS config.mk) in the environment. Prints one line per check and ends with
# FLOORPLAN PASS or FLOORPLAN FAIL; exits 1 on any failure.

foreach name {CHECK_LEVEL CHECK_ODB CHECK_CONFIG} {
    if {![info exists ::env($name)]} { puts "FLOORPLAN FAIL: $name is not set"; exit 1 }
}
set level $::env(CHECK_LEVEL)
if {$level ni {partition top}} { puts "FLOORPLAN FAIL: unknown level $level"; exit 1 }
foreach path [list $::env(CHECK_ODB) $::env(CHECK_CONFIG)] {
    if {![file readable $path]} { puts "FLOORPLAN FAIL: cannot read $path"; exit 1 }
}

set failures 0
proc result {ok name text} {
    global failures
    if {$ok} {
        puts [format "pass  %-22s %s" $name $text]
    } else {
        puts [format "FAIL  %-22s %s" $name $text]
        incr failures
    }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / $::dbu}] }
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Flow settings
set config [open $::env(CHECK_CONFIG)]
set settings {}
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(\S.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
close $config
set top_layer [expr {$level eq "partition" ? "M6" : "M7"}]
set routing_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
result [expr {$routing_layer eq $top_layer}] routing_layers "MAX_ROUTING_LAYER $routing_layer, target $top_layer"

# Cells, macros and flops
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
set scan_flops 0
set macros {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {$name eq "lompoc_partition"} { lappend partitions $inst } else { lappend macros $inst }
        continue
    }
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* $name]} { incr plain_flops }
    if {[string match SDF* $name]} { incr scan_flops }
}
result [expr {$plain_flops == 0 && $scan_flops > 0}] scan_flops "$scan_flops scan flops, $plain_flops without scan"

# Scan ports
set scan_width [expr {$level eq "partition" ? 4 : 20}]
foreach port {scan_in scan_out} {
    set bits [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] "$port\\\[*"]]
    result [expr {$bits == $scan_width}] ${port}_width "$bits chain ports, target $scan_width"
}

# Macro legality and keep-outs
set halo 1.0
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    result [expr {$inside && [$inst isFixed]}] macro_placed "[$inst getName] at [um [$box xMin]] [um [$box yMin]] [$inst getOrient], fixed [$inst isFixed]"
    # The keep-out is the row cut around the macro: no row may reach within the halo.
    set intruders 0
    set x0 [expr {[$box xMin] - $halo * $dbu}]
    set x1 [expr {[$box xMax] + $halo * $dbu}]
    set y0 [expr {[$box yMin] - $halo * $dbu}]
    set y1 [expr {[$box yMax] + $halo * $dbu}]
    foreach row [$block getRows] {
        set cut [$row getBBox]
        if {[$cut xMax] > $x0 && [$cut xMin] < $x1 && [$cut yMax] > $y0 && [$cut yMin] < $y1} { incr intruders }
    }
    result [expr {$intruders == 0}] macro_keepout "[$inst getName]: $intruders rows within $halo um"
}

# Pin sides and order. core_* pins in the core's pin order along the north edge, lowest bit first.
set core_order {op_valid op_data op_ready issue_valid issue_op issue_operand issue_ready branch_valid
    branch_hart branch_taken store_valid store_hart store_data store_ready value_valid value_hart value_data}
proc pin_place {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc edge_of {bterm} {
    lassign [pin_place $bterm] x y
    set tolerance 0.5
    if {$y > $::die_height - $tolerance} { return north }
    if {$y < $tolerance} { return south }
    return other
}
proc ordered_bits {prefix} {
    set bits {}
    foreach field $::core_order {
        set found {}
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            set index 0
            if {![regexp "^${prefix}${field}(?:\\\[(\\d+)\\\])?\$" $name -> index]} continue
            if {$index eq ""} { set index 0 }
            lappend found [list $index $bterm]
        }
        foreach entry [lsort -integer -index 0 $found] { lappend bits [lindex $entry 1] }
    }
    return $bits
}
if {$level eq "partition"} {
    set groups [list core_ north]
} else {
    set groups {}
    foreach n {0 1 2 3} { lappend groups core${n}_ north }
}
foreach {prefix edge} $groups {
    set bits [ordered_bits $prefix]
    set wrong 0
    set out_of_order 0
    set last -1e9
    foreach bterm $bits {
        if {[edge_of $bterm] ne $edge} { incr wrong }
        set x [lindex [pin_place $bterm] 0]
        if {$x <= $last} { incr out_of_order }
        set last $x
    }
    result [expr {[llength $bits] == 487 && $wrong == 0}] pin_side_${prefix} "[llength $bits] pins, $wrong off the $edge edge"
    result [expr {$out_of_order == 0}] pin_order_${prefix} "$out_of_order pins out of the core's order"
}
set south_prefixes [expr {$level eq "partition" ? {unit_ clk rst_n scan_} : {l2_ clk scan_clk rst_n scan_}}]
set off_south 0
set south_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach prefix $south_prefixes {
        if {[string match ${prefix}* $name]} {
            if {[edge_of $bterm] ne "south"} { incr off_south }
            lappend south_x [lindex [pin_place $bterm] 0]
            break
        }
    }
}
result [expr {$off_south == 0}] pin_side_south "$off_south of [llength $south_x] pins off the south edge"
set clock_x [lindex [pin_place [$block findBTerm clk]] 0]
# The top has clk and scan_clk either side of the middle, the partition clk alone on it.
set clock_tolerance [expr {$level eq "partition" ? 2.0 : 5.0}]
result [expr {abs($clock_x - $die_width / 2) < $clock_tolerance}] clock_pin "clk at x $clock_x, die middle [expr {$die_width / 2}]"
if {$level eq "top"} {
    set low [tcl::mathfunc::min {*}$south_x]
    set high [tcl::mathfunc::max {*}$south_x]
    set centre [expr {($low + $high) / 2}]
    result [expr {abs($centre - $die_width / 2) < 0.1 * $die_width}] l2_port_centred "south pins span $low to $high um"
}

# Level targets
if {$level eq "partition"} {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
    result [expr {$utilization >= 51.0 && $utilization <= 57.0}] utilization [format "%.1f%% of the core, target 54%%" $utilization]
    set left {}
    set right {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set mid_height [expr {abs($middle - $die_height / 2) < 0.1 * $die_height}]
        if {[um [$box xMin]] < $die_width / 2} { lappend left [list [$inst getOrient] $mid_height] } else { lappend right [list [$inst getOrient] $mid_height] }
    }
    result [expr {$left eq {{MY 1}} && $right eq {{R0 1}}}] macro_orientation "west $left, east $right (orientation, at mid-height)"
} else {
    set ratio [expr {$die_width / $die_height}]
    result [expr {$ratio >= 2.3 && $ratio <= 2.7}] outline [format "%.1f x %.1f um, %.2f to 1" $die_width $die_height $ratio]
    set boxes {}
    foreach inst $partitions { lappend boxes [list [um [[$inst getBBox] xMin]] $inst] }
    set boxes [lsort -real -index 0 $boxes]
    result [expr {[llength $boxes] == 4}] partitions "[llength $boxes] partitions"
    set previous {}
    foreach entry $boxes {
        set inst [lindex $entry 1]
        set box [$inst getBBox]
        set north [expr {abs([um [$box yMax]] - [um [$core yMax]]) < 5.0}]
        result [expr {$north && [$inst getOrient] eq "R0" && [$inst isFixed]}] partition_row "[$inst getName] top at [um [$box yMax]], [$inst getOrient]"
        if {$previous ne ""} {
            set channel [expr {[um [$box xMin]] - [um [[$previous getBBox] xMax]]}]
            result [expr {$channel > 0 && $channel <= 12.0}] channel [format "%s to %s: %.2f um" [$previous getName] [$inst getName] $channel]
        }
        set previous $inst
    }
    # Reserved M7 bands: routing blockages on M7 over a third of the die's width
    set m7 [[ord::get_db_tech] findLayer M7]
    set covered 0.0
    set bands 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m7} continue
        if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
        set covered [expr {$covered + [um [$box getDX]]}]
        incr bands
    }
    set share [expr {$covered / $die_width}]
    result [expr {$bands >= 2 && $share >= 0.33}] m7_bands [format "%d full-height M7 blockages over %.1f%% of the width" $bands [expr {100 * $share}]]
}

if {$failures} {
    puts "FLOORPLAN FAIL: $failures check(s) failed"
    exit 1
}
puts "FLOORPLAN PASS"
exit 0
