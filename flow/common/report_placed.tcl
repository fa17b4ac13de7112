# Placed design: area, threshold-voltage mix and slow-corner timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set die [$block getDieArea]

# Area and cell counts
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
set cells 0
set flops 0
dict set by_vt L 0
dict set by_vt SL 0
dict set by_vt R 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match SDF* $name] || [string match DFF* $name]} { incr flops }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} { dict incr by_vt $vt }
}

set report [open $::env(REPORTS_DIR)/3_placed_summary.rpt w]
proc line {text} {
    upvar report report
    puts $text
    puts $report $text
}
line [format "die                  %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
line [format "core area            %.1f um2" $core_area]
line [format "standard cells       %d (%.1f um2), of which %d flops" $cells $cell_area $flops]
line [format "macros               %.1f um2" $macro_area]
line [format "taps                 %.1f um2" $tap_area]
line [format "utilization          %.1f%% (cells, taps and macros over the core)" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
line [format "threshold voltage    LVT %d, SLVT %d (%.1f%%), RVT %d" [dict get $by_vt L] [dict get $by_vt SL] \
    [expr {100.0 * [dict get $by_vt SL] / $cells}] [dict get $by_vt R]]

# Timing at the slow corner
set_cmd_units -time ps
line [format "setup WNS, slow       %.1f ps" [worst_slack -corner slow -max]]
line [format "setup TNS, slow       %.1f ps" [total_negative_slack -corner slow -max]]
line [format "hold WNS, fast        %.1f ps" [worst_slack -corner fast -min]]
close $report

report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/3_placed_paths.rpt
report_tns -digits 1
report_wns -digits 1

# Worst endpoints with their logic depth
set paths [open $::env(REPORTS_DIR)/3_placed_levels.rpt w]
puts $paths [format "%-9s %-7s %-60s %s" slack levels startpoint endpoint]
foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack] {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} { lappend cells [get_full_name [$pin instance]] }
    }
    set start [get_property $path_end startpoint]
    if {![$start is_top_level_port]} { set cells [lsearch -all -inline -not -exact $cells [get_full_name [$start instance]]] }
    set end [get_property $path_end endpoint]
    if {![$end is_top_level_port]} { set cells [lsearch -all -inline -not -exact $cells [get_full_name [$end instance]]] }
    set levels [llength [lsort -unique $cells]]
    puts $paths [format "%-9.1f %-7d %-60s %s" [get_property $path_end slack] $levels \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $paths
