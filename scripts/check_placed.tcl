# Stops the flow on a placed database with an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply pin. Environment: CHECK_ODB, CHECK_SDC, and the flow's
# LIB_FILES (slow corner) so that timing can be read. Ends with PLACED PASS or PLACED FAIL.

foreach name {CHECK_ODB CHECK_SDC CHECK_LIBS} {
    if {![info exists ::env($name)]} { puts "PLACED FAIL: $name is not set"; exit 1 }
}
set failures 0
proc result {ok name text} {
    global failures
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
    if {!$ok} { incr failures }
}

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Constraints: every name must match, read in a log of our own
set log /tmp/check_placed_sdc.[pid].log
log_begin $log
read_sdc $::env(CHECK_SDC)
log_end
set handle [open $log]
set text [read $handle]
close $handle
file delete $log
set unmatched [regexp -all -line {^\[?(Warning|WARNING).*(not found|matches nothing|no such|does not match)} $text]
result [expr {$unmatched == 0}] sdc_matches "$unmatched constraint warnings about names that match nothing"

# Unconstrained endpoints
estimate_parasitics -placement
set unconstrained 0
foreach path_end [find_timing_paths -unconstrained -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} { incr unconstrained }
}
result [expr {$unconstrained == 0}] constrained "$unconstrained unconstrained endpoints"

# Macros: inside the core, fixed, on the manufacturing grid, no overlap
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set overlaps 0
    foreach other $macros {
        if {$other eq $inst} continue
        set b [$other getBBox]
        if {[$b xMax] > [$box xMin] && [$b xMin] < [$box xMax] && [$b yMax] > [$box yMin] && [$b yMin] < [$box yMax]} { incr overlaps }
    }
    result [expr {$inside && $on_grid && $overlaps == 0 && [$inst isFixed]}] macro_legal \
        "[$inst getName]: inside $inside, on grid $on_grid, overlaps $overlaps, fixed [$inst isFixed]"
}

# Supplies: every power and ground pin of every instance on a net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { incr open_supplies }
    }
}
result [expr {$open_supplies == 0}] supplies "$open_supplies supply pins not on a supply net"

if {$failures} { puts "PLACED FAIL: $failures check(s) failed"; exit 1 }
puts "PLACED PASS"
exit 0
