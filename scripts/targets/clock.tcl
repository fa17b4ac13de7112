# Clock insertion delay at the registers, one corner, mode func

foreach name {TARGET_LEVEL TARGET_ODB TARGET_SPEF TARGET_SDC TARGET_LIBS} {
    if {![info exists ::env($name)]} { puts "error $name is not set"; exit 1 }
}
set estimate [expr {$::env(TARGET_SPEF) eq "estimate"}]
set inputs [concat $::env(TARGET_ODB) $::env(TARGET_SDC) $::env(TARGET_LIBS)]
if {!$estimate} { lappend inputs $::env(TARGET_SPEF) }
foreach path $inputs {
    if {![file readable $path]} { puts "error cannot read $path"; exit 1 }
}

foreach lib $::env(TARGET_LIBS) { read_liberty $lib }
read_db $::env(TARGET_ODB)
set ::env(SIGNOFF_MODE) func
# TARGET_UNDRIVEN_CLOCK=1: the constraints' driving cells are left out, as when the partition is
# measured for the top, whose own trunk buffer drives the partition's clock pin and is counted in the
# pin's arrival. The partition's own constraints put a BUFx2 on every input, the clock too.
if {[info exists ::env(TARGET_UNDRIVEN_CLOCK)] && $::env(TARGET_UNDRIVEN_CLOCK)} {
    set source [open $::env(TARGET_SDC)]
    set text [read $source]
    close $source
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
    if {[llength $kept] == [llength [split $text \n]]} { puts "error no set_driving_cell line in $::env(TARGET_SDC)"; exit 1 }
    set copy_name [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_undriven_[pid].sdc]
    set copy [open $copy_name w]
    puts $copy [join $kept \n]
    close $copy
    read_sdc $copy_name
    file delete $copy_name
    puts "figure undriven_clock"
} else {
    read_sdc $::env(TARGET_SDC)
}

# Extracted parasitics, or before routing the platform's layer RC on placement estimates
if {$estimate} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(TARGET_SPEF)
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Each register's latency is taken midway between its early and late rising arrival, so that the
# derates of the constraints do not show up as skew.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    if {abs($early) > 1e6 || abs($late) > 1e6} { return "" }
    return [expr {($early + $late) / 2.0}]
}

# Registers are the flops. Macro and partition clock pins are sinks of the tree but not registers.
set registers 0
set unclocked {}
set unbuffered {}
set latencies {}
foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set placed [[ord::get_db_block] findInst [get_full_name $inst]]
    if {$placed ne "NULL" && [[$placed getMaster] isBlock]} continue
    incr registers
    set value [latency $pin]
    if {$value eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend latencies $value

    # Count the buffers and inverters on the clock path
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    set buffers 0
    if {$path ne "NULL"} {
        foreach step [$path pins] {
            set cell [[$step instance] liberty_cell]
            if {$cell eq "NULL"} continue
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { incr buffers }
        }
    }
    if {$buffers == 0} { lappend unbuffered [get_full_name $pin] }
}

puts "figure clocks [llength [all_clocks]] [lmap clock [all_clocks] {get_name $clock}]"
puts "figure registers $registers [llength $unclocked] [llength $unbuffered]"
foreach pin [lrange $unclocked 0 4] { puts "figure unclocked $pin" }
foreach pin [lrange $unbuffered 0 4] { puts "figure unbuffered $pin" }
if {[llength $latencies]} {
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "figure insertion %.2f %.2f %.2f" $low $mean $high]
    puts [format "figure skew %.2f" [expr {$high - $low}]]
}

# Clock arrival at each partition's clk pin
if {$::env(TARGET_LEVEL) eq "top"} {
    foreach inst [lsort [lmap inst [get_cells -quiet u_partition*] {get_full_name $inst}]] {
        set value [latency [get_pins $inst/clk]]
        puts [format "figure partition_pin %s %s" $inst [expr {$value eq "" ? "unclocked" : [format %.2f $value]}]]
    }
}
puts "figure done"
exit 0
