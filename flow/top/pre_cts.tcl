# Before the top's clock tree: the shared hook, then the top's clock wire model
source $::env(FLOW_DIR)/common/pre_cts.tcl

# Clock wire model
# The shared hook takes M5 of the loaded layer table. The top estimates signals with the platform's
# table, whose M5 capacitance (0.172 fF/um) is 65% above the value fitted to extraction. With it the
# register-tree latency loop (post_cts.tcl) read the top's registers 29.3 ps later than they routed
# (T24: 472.1 against 442.8 ps), stopped one delay buffer short, and the routed top registers came
# 22.2 to 30.1 ps before the partitions' boundary registers at SS. With the fitted M5 (T23) the loop's
# estimate was 4.5 ps early (448.7 against 453.2 ps). The clock keeps the fitted M5 values here.
set table [open $::env(FLOW_DIR)/common/layer_rc/asap7_layer_rc.tcl]
set found 0
foreach line [split [read $table] \n] {
    if {[regexp {^set_layer_rc -layer M5 -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
        set_wire_rc -clock -resistance $resistance -capacitance $capacitance
        puts "pre_cts: clock wires at M5's fitted values, $resistance kohm/um and $capacitance fF/um"
        set found 1
    }
}
close $table
if {!$found} { error "pre_cts: no M5 row in the fitted layer table" }
