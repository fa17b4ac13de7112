# Full clock-expanded setup paths for a list of endpoints, with the data of every net on them
# Environment: SPLIT_ODB, SPLIT_LIBERTY (list), SPLIT_SDC, SPLIT_PATHS, SPLIT_REPORT, SPLIT_NETS, and
# either SPLIT_SPEF or SPLIT_RC_TABLES (global-route estimate under those tables)

proc fail {message} {
    puts stderr "correlate_split: $message"
    exit 1
}

proc find_object {name} {
    foreach kind {get_pins get_ports} {
        set found [$kind -quiet $name]
        if {[llength $found] == 1} { return $found }
    }
    return {}
}

foreach variable {SPLIT_ODB SPLIT_LIBERTY SPLIT_SDC SPLIT_PATHS SPLIT_REPORT SPLIT_NETS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fail "$variable is not set" }
}
foreach file [concat $::env(SPLIT_LIBERTY) [list $::env(SPLIT_ODB) $::env(SPLIT_SDC) $::env(SPLIT_PATHS)]] {
    if {![file exists $file]} { fail "missing $file" }
}

foreach library $::env(SPLIT_LIBERTY) { read_liberty $library }
read_db $::env(SPLIT_ODB)

# Parasitics
set global_route [expr {![info exists ::env(SPLIT_SPEF)] || $::env(SPLIT_SPEF) eq ""}]
if {$global_route} {
    if {![info exists ::env(SPLIT_RC_TABLES)] || $::env(SPLIT_RC_TABLES) eq ""} { fail "SPLIT_RC_TABLES is not set" }
    foreach table $::env(SPLIT_RC_TABLES) {
        if {![file exists $table]} { fail "missing $table" }
        source $table
    }
    estimate_parasitics -global_routing
} else {
    if {![file exists $::env(SPLIT_SPEF)]} { fail "missing $::env(SPLIT_SPEF)" }
    read_spef $::env(SPLIT_SPEF)
}

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SPLIT_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

# Paths, one report section per endpoint
#
# Each line of SPLIT_PATHS is: endpoint, startpoint, then the data pins to pass through (may be empty).
# Pins that this netlist does not have (buffers that the ECO added) are left out of the match. Where
# the remaining pins give no path, the section is marked unmatched and holds the worst path from the
# same startpoint.
set report [open $::env(SPLIT_REPORT) w]
close $report
set paths [open $::env(SPLIT_PATHS)]
set count 0
while {[gets $paths line] >= 0} {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 3} { fail "$::env(SPLIT_PATHS): unparsed line: $line" }
    lassign $fields endpoint startpoint through
    set end [find_object $endpoint]
    set start [find_object $startpoint]
    if {$end eq ""} { fail "no pin or port $endpoint" }
    if {$start eq ""} { fail "no pin or port $startpoint" }
    # A port's "cell" is the top instance, which no path starts from: ports are their own startpoint.
    set start_cell {}
    if {[llength [get_pins -quiet $startpoint]] == 1} { set start_cell [get_cells -quiet -of_objects $start] }
    set from [expr {$start_cell ne "" ? $start_cell : $start}]

    set base [list -path_delay max -from $from -to $end]
    if {$start_cell ne ""} { lappend base -through $start }
    set options $base
    set kept 0
    foreach name $through {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        lappend options -through $pin
        incr kept
    }
    set match matched
    if {![llength [find_timing_paths {*}$options]]} {
        set match unmatched
        set options $base
    }
    if {![llength [find_timing_paths {*}$options]]} { fail "no path from $startpoint to $endpoint" }

    set report [open $::env(SPLIT_REPORT) a]
    puts $report "### endpoint\t$endpoint\t$startpoint\t$match\t$kept of [llength $through] pins"
    close $report
    sta::redirect_file_append_begin $::env(SPLIT_REPORT)
    report_checks {*}$options -format full_clock_expanded -digits 3 -fields {capacitance slew input_pins fanout}
    sta::redirect_file_end
    incr count
}
close $paths
if {!$count} { fail "no endpoints in $::env(SPLIT_PATHS)" }

# Nets driven by the output pins in the report
set block [ord::get_db_block]
set report [open $::env(SPLIT_REPORT)]
set drivers {}
while {[gets $report line] >= 0} {
    if {[regexp {^\s*\d+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[\^v]\s+(\S+)\s+\(} $line -> pin]} {
        dict set drivers $pin 1
    }
}
close $report

set nets [open $::env(SPLIT_NETS) w]
set net_names {}
set database_names {}
foreach pin [dict keys $drivers] {
    set object [find_object $pin]
    if {$object eq ""} { fail "no pin or port $pin" }
    if {[get_pins -quiet $pin] ne ""} {
        set net [get_nets -quiet -of_objects $object]
    } else {
        set terminal [$block findBTerm $pin]
        if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} { fail "no net on port $pin" }
        set net [get_nets -quiet [[$terminal getNet] getName]]
    }
    if {[llength $net] != 1} { fail "no net on $pin" }
    set name [get_full_name $net]
    tee -quiet -variable text [list report_net -digits 4 $name]
    if {![regexp {Pin capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> pin_low pin_high] ||
        ![regexp {Wire capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> wire_low wire_high] ||
        ![regexp {Number of loads: (\d+)} $text -> loads]} {
        fail "report_net $name: unparsed output"
    }
    if {$pin_high eq ""} { set pin_high $pin_low }
    if {$wire_high eq ""} { set wire_high $wire_low }
    set database_net [sta::sta_to_db_net $net]
    if {$database_net eq "NULL"} { fail "net $name not in the database" }
    dict set database_names [$database_net getName] $name
    set rule [$database_net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    puts $nets [join [list net $name $pin [$database_net getSigType] $rule $loads $pin_high $wire_high] \t]
    lappend net_names $name
}
close $nets

# Routed lengths, from the guides at global route and from the wires after detailed route
set source [expr {$global_route ? "-global_route" : "-detailed_route"}]
tee -quiet -variable lengths [list report_wire_length -net $net_names $source -verbose]
set nets [open $::env(SPLIT_NETS) a]
foreach line [split $lengths \n] {
    if {[regexp {Net (\S+) (?:global|detailed) route wire length: ([\d.]+)um} $line -> name length]} {
        if {![dict exists $database_names $name]} { fail "report_wire_length: unknown net $name" }
        set name [dict get $database_names $name]
        puts $nets [join [list length $name $length] \t]
    } elseif {[regexp {^\s*Layer (\S+)\s*:\s*([\d.]+)um} $line -> layer length]} {
        puts $nets [join [list layer $name $layer $length] \t]
    }
}
close $nets
puts "correlate_split: $count paths, [llength $net_names] nets"
exit 0
