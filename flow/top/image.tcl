# Rectangles of the placed top for image.py, in um: CLASS X1 Y1 X2 Y2

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set output [open $::env(IMAGE_RECTS) w]

proc emit {channel class box} {
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $class \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

emit $output die [$block getDieArea]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set class [expr {[$master getName] eq "lompoc_partition" ? "partition" : "macro"}]
    } elseif {[string match *clock_mux* [$inst getName]]} {
        set class mux
    } elseif {[$master isEndCap] || [string match TAPCELL* [$master getName]]} {
        set class tap
    } else {
        set class cell
    }
    emit $output $class [$inst getBBox]
}

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} { emit $output band $box }
}

foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} { emit $output strap $box }
        }
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { emit $output pin $box }
    }
}
close $output
