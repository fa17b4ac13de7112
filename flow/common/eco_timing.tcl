# Timing ECO on the routed design, timed with its own extraction
#
# Reads 5_eco_in.odb (a copy of 6_final.odb) with its extracted SPEF at every corner, repairs slew and
# capacitance with ECO_SLEW_MARGIN and ECO_CAP_MARGIN percent in hand (the new buffers' own wires are
# only estimated until they are routed), splits each net whose loads are over the slew limit in the
# extraction (slew_split), then setup at ECO_SETUP_MARGIN ps and hold at ECO_HOLD_MARGIN ps, places only the new
# and resized cells, and reroutes the nets whose pins changed or moved. Nets of cells that abut a
# changed cell are rerouted too, since a new neighbour can take a pin's only access point (DRT-1231);
# writes 5_eco_grt.odb, from which eco_route.tcl routes in detail (where the router stops on DRT-1231,
# the wires of that pin's cell go as well and the router runs again in a new session, up to
# ECO_ROUTE_TRIES times) and writes 5_route.odb, from which the flow's report and GDS steps run.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
# The flow's stage scripts each bar the platform's and the project's unused cells; a script run
# through the flow's run target must do the same, or the resizer picks from every cell (weak *xp*
# cells among them).
set_dont_use $::env(DONT_USE_CELLS)

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_in.spef
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_eco_timing.rpt w]
proc eco_line {label value} {
    upvar report report
    puts $report [format "%-34s %s" $label $value]
    flush $report
    puts "eco: $label $value"
}
proc eco_slacks {when} {
    upvar report report
    eco_line "setup WNS $when, slow" [format "%.1f ps" [worst_slack -corner slow -max]]
    eco_line "setup TNS $when, slow" [format "%.1f ps" [total_negative_slack -corner slow -max]]
    eco_line "hold WNS $when, fast" [format "%.1f ps" [worst_slack -corner fast -min]]
}
puts $report "Timing ECO on the routed $::env(DESIGN_NAME): setup margin $::env(ECO_SETUP_MARGIN) ps,\
 hold margin $::env(ECO_HOLD_MARGIN) ps"
eco_slacks "before"

# Cells before the change: location and master
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

# repair_design has no wires here (EST-0027: it does not use the extracted SPEF), so a long net whose
# driver is already strong is not seen: T23's routed top kept 17 scan-enable pins of clock gates 2 to
# 22 ps over the 320 ps slew limit at FF on one net of 53 loads. Every input pin whose slew at any
# corner in the extracted reading is within ECO_SLEW_MARGIN percent of the limit (or over it) is moved
# to a new ECO_SLEW_BUFFER placed at the centre of those loads of its net, which leaves the old net one
# load for many and the new one short. The margin covers the reroute: with over-limit pins alone, a
# net at 291 ps before the ECO came out of its new route at 323 ps (T23, second ECO). The limit is the
# worst pin's in sta's report; the kit gives every pin the same 320 ps.
proc slew_split {} {
    upvar report report
    set file $::env(REPORTS_DIR)/5_eco_slew.rpt
    report_check_types -max_slew > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    set limit ""
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit]} break
    }
    if {$limit eq "" || $limit <= 0} { error "eco_timing: no slew limit read from $file" }
    set threshold [expr {$limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
    set pins {}
    foreach pin [get_pins -hierarchical -filter "direction==input" *] {
        if {[get_property $pin slew_max] > $threshold} { lappend pins $pin }
    }
    eco_line "slew limit, split above" [format "%.1f, %.1f" $limit $threshold]
    eco_line "pins near or over the slew limit, extracted" [llength $pins]
    set loads [dict create]
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        set dbnet [sta::sta_to_db_net $net]
        if {[$dbnet getSigType] eq "CLOCK"} continue
        dict lappend loads [get_full_name $net] $pin
    }
    # One lib cell: each corner's library holds a copy
    set buffer [lindex [get_lib_cells $::env(ECO_SLEW_BUFFER)] 0]
    if {$buffer eq ""} { error "eco_timing: no lib cell $::env(ECO_SLEW_BUFFER)" }
    set count 0
    dict for {net pins} $loads {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set n [llength $pins]
        set location [list [ord::dbu_to_microns [expr {round($x / $n)}]] [ord::dbu_to_microns [expr {round($y / $n)}]]]
        insert_buffer -buffer_cell $buffer -net [get_nets $net] -load_pins $pins -location $location \
            -buffer_name eco_slew_$count -net_name eco_slew_net_$count
        eco_line "slew split $count" "$n loads of $net to eco_slew_$count at $location"
        incr count
    }
    eco_line "nets split for slew" $count
}
slew_split
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_buffer_percent 2 -verbose
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
if {[worst_slack -corner fast -min] < $::env(ECO_HOLD_MARGIN) &&
    [catch {log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose} message]} {
    eco_line "hold repair stopped" $message
}
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
    set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

eco_slacks "after repair (extracted wires, new and changed nets estimated)"

# Changed cells: new, resized or moved by repair
proc changed_insts {block before} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        lappend changed $inst
    }
    return $changed
}

# Only new and resized cells move in legalisation; every other placed cell is held
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} { incr resized; continue }
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
source $::env(FLOW_DIR)/common/connect_supplies.tcl

# Nets to reroute: every signal net on a changed cell, and on any cell that abuts one
set changed [changed_insts $block $before]
set touched [dict create]
proc touch_inst {inst} {
    upvar touched touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set halo [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_HALO)]
set neighbours [dict create]
# A grid of cell locations keeps the neighbour search linear
set bin [ord::microns_to_dbu 5.0]
set grid [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict lappend grid "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
foreach inst $changed {
    touch_inst $inst
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $grid "$bx,$by"]} continue
            foreach other [dict get $grid "$bx,$by"] {
                set ob [$other getBBox]
                if {[$ob xMax] < $x0 || [$ob xMin] > $x1 || [$ob yMax] < $y0 || [$ob yMin] > $y1} continue
                if {![dict exists $neighbours [$other getName]]} {
                    dict set neighbours [$other getName] 1
                    touch_inst $other
                }
            }
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { incr added }
}
eco_line "cells added" $added
# No new or resized cell may be of a barred master, hold repair's delay cells apart
source $::env(FLOW_DIR)/common/barred_masters.tcl
set delay_cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] ? $::env(HOLD_DELAY_CELLS) : {}}]
set barred [barred_masters $changed $::env(DONT_USE_CELLS) $delay_cells]
foreach item $barred { eco_line "barred master" $item }
if {[llength $barred]} {
    close $report
    error "eco_timing: [llength $barred] new or resized cells use a barred master"
}
eco_line "cells resized" $resized
eco_line "cells changed" [llength $changed]
eco_line "abutting cells" [dict size $neighbours]
eco_line "nets rerouted" [dict size $touched]

# ECO_DRY_RUN=1 stops here, before any rerouting, and writes nothing (a trial of the repair alone)
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
    eco_line "dry run" "stopped before rerouting; no database written"
    close $report
    exit 0
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route runs in sessions of its own (eco_route.tcl), one try a session, so that a try
# that stops on DRT-1231 leaves no router state behind for the next one.
close $report
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
