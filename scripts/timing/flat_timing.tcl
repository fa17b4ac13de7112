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
    # Pins of escaped instance names come with their brackets escaped, a bus bit of a cell pin
    # plain (rdata_out[36]), and ports plain; a driver that cannot be found is counted.
    set plain [string map {\\ {}} $name]
    set pattern [string map {[ \\[ ] \\]} $plain]
    set driver [get_pins -quiet $pattern]
    if {![llength $driver]} { set driver [get_pins -quiet $plain] }
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $pattern]]} {
        set net [get_nets -quiet $pattern]
    } else {
        puts $listing "$name (driver not found)"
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

# Clock latency at the flops, flat: the top's own against each partition copy's, each register's
# latency taken midway between its early and late rising arrival (as the target check takes it), so
# that the derates do not show. The macros' clock pins are left out.
if {$::env(FLAT_LEVEL) eq "top"} {
    set groups [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[string match fakeregfile* [get_property $cell ref_name]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] ||
            abs($early) > 1e6 || abs($late) > 1e6} continue
        set name [get_full_name $cell]
        set group top
        if {[regexp {^(u_partition[0-3])/} $name -> partition]} { set group $partition }
        dict lappend groups $group [expr {($early + $late) / 2.0}]
    }
    set report [open $::env(FLAT_REPORT) a]
    puts $report "Clock latency at the flops, midway between early and late arrival"
    if {![dict exists $groups top]} { puts $report "clock latency: no clocked top register" }
    dict for {group values} $groups {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set means $group $mean
        puts $report [format "clock latency %-13s %6d registers, mean %.1f ps" $group [llength $values] $mean]
    }
    if {[dict exists $groups top]} {
        foreach partition {u_partition0 u_partition1 u_partition2 u_partition3} {
            if {![dict exists $means $partition]} {
                puts $report "clock latency: no clocked register in $partition"
                continue
            }
            puts $report [format "clock latency difference, top minus %s %+.1f ps" $partition \
                [expr {[dict get $means top] - [dict get $means $partition]}]]
        }
    }
    puts $report ""
    close $report
}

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
