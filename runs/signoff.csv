name,figure,value
l2_slice,bench_load_hit_cycles,9
l2_slice,bench_requests_per_cycle,3.993
l2_slice,bench_requests_per_cycle_loads,3.999
l2_slice,bench_window_end_ns,2940.6
l2_slice,bench_window_start_ns,1164.6
l2_slice,cell_area_um2,6702.92
l2_slice,core_area_um2,24393.4
l2_slice,die_area_um2,25077.5
l2_slice,excepted_endpoints,0
l2_slice,exceptions,2
l2_slice,hold_slack_ns,0.01198
l2_slice,period_ns,0.888
l2_slice,power_mw,126.867
l2_slice,setup_slack_ns,0.001252
l2_slice,synth_cells,32347
l2_slice,timed_endpoints,37078
l2_slice,wire_length_um,511309
l2_slice_eco,bench_load_hit_cycles,9
l2_slice_eco,bench_requests_per_cycle,3.993
l2_slice_eco,bench_requests_per_cycle_loads,3.999
l2_slice_eco,bench_window_end_ns,2940.6
l2_slice_eco,bench_window_start_ns,1164.6
l2_slice_eco,cell_area_um2,6714.57
l2_slice_eco,core_area_um2,24393.4
l2_slice_eco,die_area_um2,25077.5
l2_slice_eco,excepted_endpoints,0
l2_slice_eco,exceptions,2
l2_slice_eco,hold_slack_ns,0.011985
l2_slice_eco,period_ns,0.888
l2_slice_eco,power_mw,126.879
l2_slice_eco,setup_slack_ns,0.002234
l2_slice_eco,synth_cells,32117
l2_slice_eco,timed_endpoints,37086
l2_slice_eco,wire_length_um,512024
l2_top,bench_load_hit_cycles,9
l2_top,bench_requests_per_cycle,3.993
l2_top,bench_requests_per_cycle_loads,3.999
l2_top,bench_window_end_ns,2940.6
l2_top,bench_window_start_ns,1164.6
l2_top,cell_area_um2,18670.4
l2_top,core_area_um2,204294
l2_top,die_area_um2,321886
l2_top,excepted_endpoints,1914
l2_top,exceptions,16
l2_top,hold_slack_ns,0.005657
l2_top,max_delays_ns,0.888
l2_top,period_ns,0.888
l2_top,power_mw,1054.8
l2_top,setup_slack_ns,0.008616
l2_top,synth_cells,56157
l2_top,timed_endpoints,103322
l2_top,wire_length_um,2.48089e+06
l2_top_eco,bench_load_hit_cycles,9
l2_top_eco,bench_requests_per_cycle,3.993
l2_top_eco,bench_requests_per_cycle_loads,3.999
l2_top_eco,bench_window_end_ns,2940.6
l2_top_eco,bench_window_start_ns,1164.6
l2_top_eco,cell_area_um2,18670.4
l2_top_eco,core_area_um2,204294
l2_top_eco,die_area_um2,321886
l2_top_eco,excepted_endpoints,1914
l2_top_eco,exceptions,16
l2_top_eco,hold_slack_ns,0.005657
l2_top_eco,max_delays_ns,0.888
l2_top_eco,period_ns,0.888
l2_top_eco,power_mw,1054.9
l2_top_eco,setup_slack_ns,0.008616
l2_top_eco,synth_cells,56157
l2_top_eco,timed_endpoints,103322
l2_top_eco,wire_length_um,2.48089e+06
