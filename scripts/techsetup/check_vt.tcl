# Threshold-voltage rules on a database: ODB=... SLVT_MAX_PERCENT=35 openroad -exit check_vt.tcl

foreach name {ODB SLVT_MAX_PERCENT} {
    if {![info exists ::env($name)]} { puts "check_vt: FAIL, $name is not set"; exit 1 }
}
read_db $::env(ODB)
set block [ord::get_db_block]

set cells 0
set slvt 0
set misses {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name]} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
        lappend misses "[$inst getName] ($name) has no known threshold voltage"
        continue
    }
    incr cells
    if {$vt eq "SL"} { incr slvt }
    if {$vt eq "L"} continue

    # Flops, clock gates and clock-tree cells stay LVT
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $name]} {
        lappend misses "[$inst getName] is a $name"
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend misses "[$inst getName] ($name) drives clock net [$net getName]"
        }
    }
}

if {!$cells} { puts "check_vt: FAIL, no standard cells in $::env(ODB)"; exit 1 }
set percent [expr {100.0 * $slvt / $cells}]
puts [format "check_vt: %d cells, %d SLVT (%.1f%%, limit %s%%)" $cells $slvt $percent $::env(SLVT_MAX_PERCENT)]
if {$percent > $::env(SLVT_MAX_PERCENT)} { lappend misses [format "SLVT share %.1f%% is over the limit" $percent] }
foreach miss [lrange $misses 0 19] { puts "  $miss" }
if {[llength $misses]} {
    puts "check_vt: FAIL, [llength $misses] misses"
    exit 1
}
puts "check_vt: PASS"
