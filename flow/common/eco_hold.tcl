# Hold ECO on the routed block, timed with the block's own extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
# The flow's stage scripts each bar the platform's and the project's unused cells; a script run
# through the flow's run target must do the same, or the resizer picks from every cell (weak *xp*
# cells among them).
set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics at both corners
# The flow's final report reads its SPEF for one corner only, which left the fast corner's hold
# a few ps off sign-off's. Each corner gets the SPEF here.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_in.spef
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_eco_hold.rpt w]
puts $report "Hold ECO on the routed $::env(DESIGN_NAME), margin $::env(ECO_HOLD_MARGIN) ps"
puts $report [format "%-28s %.1f ps" "hold WNS before, fast" [worst_slack -corner fast -min]]
puts $report [format "%-28s %.1f ps" "setup WNS before, slow" [worst_slack -corner slow -max]]

# Cells before the change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Hold repair
# Flat timing across the hierarchy reads hold inside a block 4 to 6 ps worse than the block alone,
# so every endpoint gets at least ECO_HOLD_MARGIN against the extracted wires.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose

# Only new and resized cells move
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
source $::env(FLOW_DIR)/common/connect_supplies.tcl

# Nets whose pins are new, moved or resized lose their wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $report [format "%-28s %d" "cells added" [expr {[llength [$block getInsts]] - [dict size $before]}]]
puts $report [format "%-28s %d" "nets rerouted" [dict size $touched]]

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/common/connect_supplies.tcl
check_placement -verbose
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
