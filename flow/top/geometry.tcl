# Top-level floorplan geometry of lompoc_dae, in um, from the partition's size

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Partitions go on a 0.144 um grid in x, so that their M3 and M5 pins stay on the top's
# tracks, and on a 2.16 um grid in y, a whole number of rows and of M4 and M6 tracks.
proc top_geometry {partition_width partition_height} {
    set channel [setting CHANNEL_WIDTH 6.0]
    set strip [setting STRIP_HEIGHT 50.0]
    set north [setting NORTH_BAND 4.32]
    set bands [setting M7_RESERVED_BANDS 8]
    set core_margin 0.54

    set pitch_x [snap_up [expr {$partition_width + $channel}] 0.144]
    set channel_actual [expr {$pitch_x - $partition_width}]
    set margin_x [snap_up [expr {$channel_actual / 2.0}] 0.144]
    set die_width [snap_up [expr {2 * $margin_x + 3 * $pitch_x + $partition_width}] 0.054]

    # The strip keeps a row halo below the partitions and the core margin at the die edge.
    set strip_top [snap_up [expr {$strip + $core_margin + 1.08}] 2.16]
    set die_height [snap_up [expr {$strip_top + $partition_height + $north}] 0.27]

    set partition_x {}
    for {set index 0} {$index < 4} {incr index} {
        lappend partition_x [expr {$margin_x + $index * $pitch_x}]
    }

    # One reserved M7 band in the middle of each period, a third of the period wide
    set period [expr {$die_width / $bands}]
    set reserved {}
    for {set index 0} {$index < $bands} {incr index} {
        set left [expr {$index * $period + $period / 3.0}]
        lappend reserved [list $left [expr {$left + $period / 3.0}]]
    }

    return [dict create \
        die [list 0 0 $die_width $die_height] \
        core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
        channel $channel_actual \
        margin_x $margin_x \
        partition_x $partition_x \
        partition_y $strip_top \
        partition_size [list $partition_width $partition_height] \
        strip [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$strip_top - 1.08}]] \
        center_x [expr {$die_width / 2.0}] \
        band_period $period \
        reserved_bands $reserved]
}
