name,figure,value
lompoc_partition,bench_cycles,2624
lompoc_partition,bench_exec_ops_per_cycle_hart0,1
lompoc_partition,bench_load_requests_per_cycle,1
lompoc_partition,bench_returns_per_cycle,1
lompoc_partition,bench_steady_end_ns,1776.9
lompoc_partition,bench_steady_start_ns,365.7
lompoc_partition,cell_area_um2,4449.51
lompoc_partition,core_area_um2,7698.24
lompoc_partition,die_area_um2,8081.99
lompoc_partition,excepted_endpoints,0
lompoc_partition,exceptions,2
lompoc_partition,hold_slack_ns,0.017253
lompoc_partition,period_ns,1.176
lompoc_partition,power_mw,17.094
lompoc_partition,setup_slack_ns,0.06501
lompoc_partition,synth_cells,24035
lompoc_partition,timed_endpoints,21360
lompoc_partition,wire_length_um,174453
