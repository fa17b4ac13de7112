# lompoc_dae pins: core buses above their partitions, L2 port and control at the south center

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set die_right [ord::dbu_to_microns [[$block getDieArea] xMax]]
set pin_depth 0.3

# Core ports
# Each coreN_* port takes the layer and x of the partition pin that its net reaches, so
# the bus drops straight down into the partition's north edge in the core's own order.
set core_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lompoc_partition"} continue
    foreach iterm [$inst getITerms] {
        if {![string match core_* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set bterms [$net getBTerms]
        # A partition output that the top leaves open (the issue ports' strand bit, which the top
        # drives itself) gives its place to the core port of the same name.
        if {![llength $bterms] && [llength [$net getITerms]] == 1 && [$iterm isOutputSignal]} {
            regexp {u_partition([0-9]+)} [$inst getName] -> index
            set bterm [$block findBTerm core${index}_[string range [[$iterm getMTerm] getName] 5 end]]
            if {$bterm ne "NULL"} { set bterms [list $bterm] }
        }
        if {[llength $bterms] != 1} {
            utl::error FLW 911 "pins: [$inst getName]/[[$iterm getMTerm] getName] reaches [llength $bterms] ports"
        }
        set bterm [lindex $bterms 0]
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set width [ord::dbu_to_microns [$layer getWidth]]
        place_pin -pin_name [$bterm getName] -layer [$layer getName] \
            -location [list $x [expr {$die_top - $pin_depth / 2}]] -pin_size [list $width $pin_depth]
        incr core_pins
    }
}
utl::info FLW 912 "pins: $core_pins core pins above the partitions"

# South ports
# Request side to the west, response side to the east, and the clocks in the middle
# below the clock mux. Bits run west to east from bit 0.
proc bits_of {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

set order {
    l2_req_data* l2_req_mask* l2_req_addr* l2_req_tag* l2_req_kind* l2_req_valid l2_req_ready
    scan_in* scan_en scan_mode rst_n clk scan_clk scan_out*
    l2_resp_ready l2_resp_valid l2_resp_kind* l2_resp_tag* l2_resp_data*
}
set south {}
foreach pattern $order {
    foreach name [bits_of $block $pattern] {
        if {$name ni $south} { lappend south $name }
    }
}

set placed_names $south
foreach bterm [$block getBTerms] {
    if {[string match core* [$bterm getName]]} { lappend placed_names [$bterm getName] }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed_names} {
        utl::error FLW 913 "pins: port [$bterm getName] has no place in the pin order"
    }
}

set layer M5
set pitch [setting SOUTH_PIN_PITCH 0.144]
set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
set center [expr {$die_right / 2.0}]
set x [expr {[snap_down [expr {$center - ([llength $south] - 1) * $pitch / 2.0}] 0.048] + 0.012}]
foreach name $south {
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_depth / 2}]] \
        -pin_size [list $width $pin_depth]
    set x [expr {$x + $pitch}]
}
utl::info FLW 914 [format "pins: %d south pins from x %.3f to %.3f um" [llength $south] \
    [expr {$x - [llength $south] * $pitch}] [expr {$x - $pitch}]]
