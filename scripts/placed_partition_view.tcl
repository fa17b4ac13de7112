# A slow-corner timing view of the partition from its placement, so that the top can be synthesized and
# placed before the partition is routed. Environment: CHECK_ODB, CHECK_SDC, CHECK_LIBS, VIEW_LIB (output)
# and optionally VIEW_LEF (abstract). Placement parasitics only: good enough for synthesis, placement and
# the early checks, never for sign-off.
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
file mkdir [file dirname $::env(VIEW_LIB)]
write_timing_model -library_name lompoc_partition_slow -cell_name lompoc_partition $::env(VIEW_LIB)
if {![file size $::env(VIEW_LIB)]} { puts "ci_partition_view: empty view"; exit 1 }
if {[info exists ::env(VIEW_LEF)]} { write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF) }
exit 0
