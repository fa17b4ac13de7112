# Global routing of a database at a uniform capacity reduction, to see where it runs short of tracks
# Usage: PROBE_ODB=... PROBE_ADJUSTMENT=0.25 PROBE_REPORT=... openroad -threads 2 -exit grt_capacity_probe.tcl
# T10's record used the tree-stage database (4_cts.odb) and 0.25, the platform's reduction.
read_db $::env(PROBE_ODB)
foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer $::env(PROBE_ADJUSTMENT)
}
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $::env(PROBE_REPORT) -verbose
