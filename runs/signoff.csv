name,figure,value
lompoc_dae,bench_cycles,2624
lompoc_dae,bench_exec_ops_per_cycle_hart0,1
lompoc_dae,bench_load_requests_per_cycle,1
lompoc_dae,bench_returns_per_cycle,1
lompoc_dae,bench_steady_end_ns,1776.9
lompoc_dae,bench_steady_start_ns,365.7
lompoc_dae,cell_area_um2,7269.85
lompoc_dae,core_area_um2,60927.3
lompoc_dae,die_area_um2,61510.3
lompoc_dae,excepted_endpoints,0
lompoc_dae,exceptions,4
lompoc_dae,hold_slack_ns,0.004624
lompoc_dae,period_ns,1.176
lompoc_dae,power_mw,111.821
lompoc_dae,setup_slack_ns,0.018184
lompoc_dae,synth_cells,34265
lompoc_dae,timed_endpoints,42258
lompoc_dae,wire_length_um,478162
lompoc_partition,bench_cycles,2624
lompoc_partition,bench_exec_ops_per_cycle_hart0,1
lompoc_partition,bench_load_requests_per_cycle,1
lompoc_partition,bench_returns_per_cycle,1
lompoc_partition,bench_steady_end_ns,1776.9
lompoc_partition,bench_steady_start_ns,365.7
lompoc_partition,cell_area_um2,4096.97
lompoc_partition,core_area_um2,7698.24
lompoc_partition,die_area_um2,8081.99
lompoc_partition,excepted_endpoints,0
lompoc_partition,exceptions,2
lompoc_partition,hold_slack_ns,0.005382
lompoc_partition,period_ns,1.176
lompoc_partition,power_mw,17.1963
lompoc_partition,setup_slack_ns,0.046636
lompoc_partition,synth_cells,24035
lompoc_partition,timed_endpoints,21360
lompoc_partition,wire_length_um,169989
