# Before the top's detailed route: keep a database after every pass
#
# The router writes its database only when it ends, and a full route of the top takes about six hours
# on 14 threads. A run that is stopped before then would keep nothing. With a snapshot folder, the
# router writes drt_iter<N>.odb there after each pass, so the last completed pass can still be timed,
# looked at and counted. A snapshot is a record, not a starting point: the router, started again on a
# routed database, routes every net from the start in its first pass.

set snapshot_dir $::env(RESULTS_DIR)/route_snapshots
file mkdir $snapshot_dir
detailed_route_debug -snapshot_dir $snapshot_dir
puts "pre_detail_route: a database after each pass goes to $snapshot_dir"
