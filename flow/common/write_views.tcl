# Hand-off views of a routed block: Liberty for the one corner in CORNERS, and the abstract LEF

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} { error "write_views: one corner a session, CORNERS is '$view_corner'" }
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# VIEW_STAGE names an earlier database (4_cts) for a view from placement parasitics, which lets the
# top build its tree before the block is routed; the hand-off views come from 6_final.
set view_stage [expr {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne "" ? $::env(VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$view_stage.odb

# Constraints without input drivers or derates
# write_timing_model counts a port's driving cell into every arc (about 25 ps), and the top
# times its own drivers again, so the view is written from a copy of the SDC without
# set_driving_cell. The top also applies its own derates to the block's arcs, so the view
# keeps the corner's plain delays. The flow mode keeps the scan paths in the view.
set source [open $::env(FLOW_SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*(set_driving_cell|set_timing_derate)\s}]
close $source
set view_sdc $::env(OBJECTS_DIR)/views_$view_corner.sdc
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
if {$view_stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}

# The clock port's own source latency stays out of the model.
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner -cell_name $::env(DESIGN_NAME) \
    $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow" && $view_stage eq "6_final"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
