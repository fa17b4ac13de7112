# A slow-corner timing view of the partition from its placement, so that the top can be synthesized and
# placed before the partition is routed. Environment: CHECK_ODB, CHECK_SDC, CHECK_LIBS, VIEW_LIB (output)
# and optionally VIEW_LEF (abstract). Placement parasitics only: good enough for synthesis, placement and
# the early checks, never for sign-off.
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_ODB)
# The constraints without input drivers or derates: a BUFx2 on the clock port driving the unbuilt
# clock net would enter the model as over a nanosecond of clock tree path.
set source [open $::env(CHECK_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*(set_driving_cell|set_timing_derate)\s}]
close $source
set view_sdc [file rootname $::env(VIEW_LIB)].sdc
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $view_sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# No tree is built yet, so the model's clock paths stay ideal.
unset_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
file mkdir [file dirname $::env(VIEW_LIB)]
write_timing_model -library_name lompoc_partition_slow -cell_name lompoc_partition $::env(VIEW_LIB)
if {![file size $::env(VIEW_LIB)]} { puts "ci_partition_view: empty view"; exit 1 }
if {[info exists ::env(VIEW_LEF)]} { write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF) }
exit 0
