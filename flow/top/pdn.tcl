# lompoc_dae power grid

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set partition_master [[ord::get_db] findMaster lompoc_partition]
set geometry [top_geometry \
    [ord::dbu_to_microns [$partition_master getWidth]] \
    [ord::dbu_to_microns [$partition_master getHeight]]]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and strip straps
# The M5 and M6 straps repeat every 5.4 um, as in the partition, which routes clean at 65% utilization
# with an IR drop of 0.78%. Every M5 strap meets every rail of its supply with a via stack through M3
# and M4; at the earlier 2.16 um pitch there were 2.5 times as many stacks over the strip's cells, and
# T8 and T9 left about 30,000 violations after the first detailed-route pass, most of them on M2 to M4.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.504

# M7 straps
# Seven pairs in each band period, all inside the two thirds of M7 that the top owns: on each
# period edge and a twelfth, a sixth and a quarter period to either side of it (about 3.9 um
# apart). T10 had only the edge and quarter pairs; with seven, the drop analysis of T10's placed
# top (register files at the specification's power plus their Liberty power) fell by 0.1 to 0.2
# points, as M7 carries little else.
set period [dict get $geometry band_period]
set core_left [lindex [dict get $geometry core] 0]
set m7_width 0.544
set m7_spacing 0.512
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
foreach center [list [expr {$period / 4.0}] [expr {$period * 3.0 / 4.0}] $period \
        [expr {$period / 12.0}] [expr {$period * 11.0 / 12.0}] [expr {$period / 6.0}] [expr {$period * 5.0 / 6.0}]] {
    set offset [expr {fmod($center - $m7_pair / 2.0 - $core_left + $period, $period)}]
    add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $period -offset $offset
}

# M8 and M9 mesh
# 1.6 um straps at the kit's 1.0 um spacing for wide metal (M8.S.8, M9.S.8), a strap of each rail
# every 5.2 um, so that three of each rail fall under every 16 um bump pad. At T10's 8 um pitch
# the mesh carried the strip's current from the pads with 3.3% (VDD) and 4.3% (VSS) of drop at
# the register files; on T10's placed top, with the register-file copies out from under the M7
# bands, the denser M7 pairs and macro straps below, this mesh gave 1.36% and 1.85% in the flow's
# own drop analysis.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches: pdngen's default V6 arrays break the 45 nm cut spacing, and its V8 arrays
# fail the layout check of the M8 and M9 wires.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are on M6. The top's M7 straps cross them and are joined here.
define_pdn_grid -macro -cells lompoc_partition -name partitions -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Strip macros
# The fakeregfiles have M4 supply pins across their full width, and each draws 5 to 7 mW in the
# drop analysis. M5 straps of 0.216 um every 1.08 um cross each pin with four times T10's cuts;
# few signals cross the macros on M5.
define_pdn_grid -macro -cells {fakeregfile_128x64 fakeregfile_32x46} -name strip_macros \
    -voltage_domains CORE -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid strip_macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid strip_macros -layers {M4 M5}
add_pdn_connect -grid strip_macros -layers {M5 M6}
