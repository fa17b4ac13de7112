# lompoc_partition floorplan: scan flops, LDQ macros and pins

source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/common/place_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set die_middle_x [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]

# LDQ macros
# Both halves sit at mid-height against the side edges. All their pins are on one long
# side, so the left one is mirrored and both face the issue logic in the middle.
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] { lappend macros [get_full_name $cell] }
set macros [lsort $macros]
if {[llength $macros] != 2} { error "floorplan: expected 2 fakeregfile_128x64, found [llength $macros]" }
set master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set row_height 0.27
set macro_y [expr {round(($core_middle_y - $macro_height / 2) / $row_height) * $row_height}]
place_macro -macro_name [lindex $macros 0] -location [list $core_left $macro_y] -orientation MY
place_macro -macro_name [lindex $macros 1] -location [list [expr {$core_right - $macro_width}] $macro_y] \
    -orientation R0

# North edge: core interface in the core's pin order
set north_pins [port_bits {
    core_op_valid core_op_data core_op_ready core_issue_valid core_issue_op core_issue_operand
    core_issue_ready core_branch_valid core_branch_hart core_branch_taken core_store_valid
    core_store_hart core_store_data core_store_ready core_value_valid core_value_hart core_value_data
}]
set north_margin 2.0
set north_span [expr {$core_right - $core_left - 2 * $north_margin}]
set north_pitch [expr {$north_span / ([llength $north_pins] - 1)}]
set north_step [expr {max(2, int($north_pitch / 0.048))}]
set north_start [expr {$die_middle_x - [row_width [llength $north_pins] M5 $north_step] / 2}]
place_pin_row $north_pins top M5 $north_start $north_step

# South edge: clk in the middle, access unit buses on either side of it
set south_step 2
set clock_x [place_pin_row clk bottom M5 $die_middle_x 1]
set west_pins [port_bits {
    unit_op_valid unit_op_hart unit_op_code unit_op_rd unit_op_rs unit_op_func unit_op_slot
    unit_op_payload unit_op_* unit_store_valid unit_store_index unit_store_data unit_store_bus_credit
}]
set east_pins [port_bits {
    unit_store_credit_valid unit_store_credit_* unit_return_valid unit_return_hart unit_return_slot
    unit_return_data unit_return_* unit_branch_valid unit_branch_* unit_* rst_n scan_en scan_in scan_out
}]
set gap [expr {4 * 0.048}]
set west_start [expr {$clock_x - $gap - [row_width [llength $west_pins] M5 $south_step]}]
place_pin_row $west_pins bottom M5 $west_start $south_step
place_pin_row $east_pins bottom M5 [expr {$clock_x + $gap}] $south_step

set placed [llength [concat $north_pins $west_pins $east_pins clk]]
set ports [llength [$block getBTerms]]
if {$placed != $ports} { error "floorplan: placed $placed of $ports pins" }
