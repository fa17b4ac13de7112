# The routed block's mean clock insertion delay at the slow corner, for the top's register tree
# The top balances its registers against the partition's boundary registers: its trunk's delay to
# the partition's clock pin plus this figure. It is taken from the routed block with its extracted
# wires, as the top sees it through the views: no driving cell on the clock port (the top's own leaf
# buffer drives the pin) and the constraints' derates kept, as flat timing applies them.

source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(CORNERS) ne "slow"} { error "clock_insertion: slow corner only, CORNERS is '$::env(CORNERS)'" }
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# VIEW_STAGE = 4_cts gives the clock-tree stage's figure from placement parasitics (see write_views.tcl)
set view_stage [expr {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne "" ? $::env(VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$view_stage.odb

set source [open $::env(FLOW_SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set insertion_sdc $::env(OBJECTS_DIR)/clock_insertion.sdc
set copy [open $insertion_sdc w]
puts $copy [join $lines \n]
close $copy
set ::clock_tree_built 1
read_sdc $insertion_sdc
if {$view_stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set rpt [open $::env(VIEWS_DIR)/clock_insertion.rpt w]
puts $rpt "Clock insertion of $::env(DESIGN_NAME) at $view_stage, [expr {$view_stage eq "6_final" ? "extracted wires" : "placement parasitics"}], no driving cell on the clock port"
puts $rpt ""
foreach clock [all_clocks] {
    set total 0.0
    set count 0
    set low ""
    set high ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        set total [expr {$total + $arrival}]
        incr count
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
    }
    if {!$count} { error "clock_insertion: no clock pin of [get_full_name $clock] has an arrival" }
    puts $rpt [format "%-34s %d" "clock pins of [get_full_name $clock]" $count]
    puts $rpt [format "%-34s %.1f to %.1f ps" "insertion range, slow" $low $high]
    puts $rpt [format "%-34s %.1f ps" "mean insertion delay, slow" [expr {$total / $count}]]
}
close $rpt
