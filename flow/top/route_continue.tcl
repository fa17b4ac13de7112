# Continue the top's detailed route on its routed database
#
# The router writes its database only when it ends, and a full route of the top takes six hours or
# more on 14 threads (T12), all lost if the run stops. The route stage can therefore end after
# DETAILED_ROUTE_END_ITERATION passes with what is left, and this step runs the router again on that
# database: it keeps the existing wires, finds what is still wrong and repairs it, in passes of its own,
# up to the same count. 5_2_route.odb is replaced; the database it started from is kept as
# 5_2_route_before_continue.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_before_continue.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_continue_drc.rpt \
    {*}$::env(DETAILED_ROUTE_ARGS)

check_antennas -report_file $::env(REPORTS_DIR)/drt_continue_antennas.log
if {![design_is_routed]} {
    error "route_continue: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
