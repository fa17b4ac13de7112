# Before the clock tree: clock wire model and macro clock pins

# Clock wire model
# The platform models clock wires at 51 ohm/um, a thin-layer figure. Clock nets are routed on
# M4 and above, so the builder sizes and spaces its buffers for M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# Macro clock pins
# Left on the net, the macros' clock pins would get a tree of their own that the builder balances
# only coarsely against the registers. They are taken off here, and post_cts.tcl puts them on
# the register tree.
set block [ord::get_db_block]
set ::macro_clock_pins {}
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
foreach master [lsort -unique $macro_masters] {
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"]] {
        if {![llength [get_property $pin clocks]]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lappend ::macro_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins held back from the tree"

# Clock gates by region, where the design asks for it
if {[info exists ::env(CLOCK_GATE_REGION)] && $::env(CLOCK_GATE_REGION) ne ""} {
    source $::env(FLOW_DIR)/common/clone_clock_gates.tcl
    source $::env(FLOW_DIR)/common/connect_supplies.tcl
}
