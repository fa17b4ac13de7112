# Setup slack at every endpoint of one database in one mode and corner
# Environment: SLACK_ODB, SLACK_LIBERTY (list), SLACK_SDC, SLACK_OUT, and either SLACK_SPEF or
# SLACK_RC_TABLES (global-route estimate under those tables)

foreach library $::env(SLACK_LIBERTY) { read_liberty $library }
read_db $::env(SLACK_ODB)

# Parasitics
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
    read_spef $::env(SLACK_SPEF)
} else {
    foreach table $::env(SLACK_RC_TABLES) { source $table }
    estimate_parasitics -global_routing
}

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

report_parasitic_annotation

set_cmd_units -time ns
set out [open $::env(SLACK_OUT) w]
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack eq "INF" || $slack eq "-INF"} continue
    puts $out [join [list slack max [get_full_name [get_property $end endpoint]] $slack \
        [get_full_name [get_property $end startpoint]]] \t]
    incr count
}
close $out
puts "endpoint_slack: $count endpoints, worst [worst_slack -max] ns"
if {!$count} { exit 1 }
exit 0
