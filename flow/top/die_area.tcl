#!/usr/bin/env tclsh
# Prints the die and core boxes for a partition LEF: tclsh die_area.tcl PARTITION.lef die|core

source [file join [file dirname [info script]] geometry.tcl]

lassign $argv lef_path box
set channel [open $lef_path]
set text [read $channel]
close $channel
if {![regexp {MACRO\s+lompoc_partition\M.*?\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    puts stderr "die_area.tcl: no SIZE of lompoc_partition in $lef_path"
    exit 1
}
puts [format "%.3f %.3f %.3f %.3f" {*}[dict get [top_geometry $width $height] $box]]
