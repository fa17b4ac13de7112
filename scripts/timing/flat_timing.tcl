# Flat timing of the block from both levels' final netlists and extracted parasitics, one mode and corner
# Environment: FLAT_LEVEL (top or partition), FLAT_LIBERTY, FLAT_PARTITION_DIR, FLAT_TOP_DIR, FLAT_SDC,
# FLAT_REPORT, FLAT_UNANNOTATED (list written for the driver), SIGNOFF_MODE

set start [clock seconds]
proc step {name} { puts "flat_timing: $name after [expr {[clock seconds] - $::start}] s" }

foreach library $::env(FLAT_LIBERTY) { read_liberty $library }

# Netlists
# The partition is read as a module, so that its cells and wires are timed in place of its view.
read_verilog $::env(FLAT_PARTITION_DIR)/6_final.v
if {$::env(FLAT_LEVEL) eq "top"} {
    read_verilog $::env(FLAT_TOP_DIR)/6_final.v
    link_design lompoc_dae
} else {
    link_design lompoc_partition
}
step linked

# Parasitics
if {$::env(FLAT_LEVEL) eq "top"} {
    set partitions [lsort [lmap cell [get_cells -filter "ref_name == lompoc_partition" *] { get_full_name $cell }]]
    if {$partitions ne {u_partition0 u_partition1 u_partition2 u_partition3}} {
        puts "flat_timing: partition instances are {$partitions}, not u_partition0 to u_partition3"
        exit 1
    }
    read_spef $::env(FLAT_TOP_DIR)/6_final.spef
    foreach partition $partitions {
        read_spef -path $partition $::env(FLAT_PARTITION_DIR)/6_final.spef
    }
    set boundary [get_pins -of_objects [get_cells $partitions]]
} else {
    read_spef $::env(FLAT_PARTITION_DIR)/6_final.spef
    set boundary [concat [all_inputs] [all_outputs]]
}
step "parasitics read"

# Constraints against the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
step "constraints read"

# Drivers without parasitics that have a load, for the driver script to judge
# Dummy clock-tree loads drive nothing and have no wire, so they are left out.
report_parasitic_annotation -report_unannotated > $::env(FLAT_UNANNOTATED).all
set source [open $::env(FLAT_UNANNOTATED).all]
set listing [open $::env(FLAT_UNANNOTATED) w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    # Pins come escaped and ports plain; a driver that cannot be found is counted.
    set pattern [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
    set driver [get_pins -quiet $pattern]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $pattern]]} {
        set net [get_nets -quiet $pattern]
    } else {
        puts $listing $name
        continue
    }
    if {![llength $net] || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { puts $listing $name }
}
close $source
close $listing

set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing of [current_design] ($::env(FLAT_LEVEL)), mode $::env(SIGNOFF_MODE), corner $::env(FLAT_CORNER)"
puts $report "partition netlist and SPEF from $::env(FLAT_PARTITION_DIR)"
puts $report "worst setup slack [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts $report "worst hold slack [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"
puts $report ""
close $report

report_checks -path_delay max -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)

# Paths across the partition boundary
set report [open $::env(FLAT_REPORT) a]
puts $report "\nThe 20 worst setup paths across the partition boundary"
close $report
report_checks -path_delay max -through $boundary -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    -format end >> $::env(FLAT_REPORT)
set report [open $::env(FLAT_REPORT) a]
puts $report "\nThe 20 worst hold paths across the partition boundary"
close $report
report_checks -path_delay min -through $boundary -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    -format end >> $::env(FLAT_REPORT)
report_checks -path_delay max -through $boundary -digits 1 -format full_clock_expanded >> $::env(FLAT_REPORT)
step reported
exit 0
