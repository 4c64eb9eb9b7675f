name,figure,value
bmu,bench_alloc_gcps,6.4
bmu,bench_alloc_latency_cycles,6
bmu,bench_release_gcps,6.4
bmu,bench_window_end_ns,5568.4
bmu,bench_window_start_ns,4318.4
bmu,cell_area_um2,8249.54
bmu,core_area_um2,266438
bmu,die_area_um2,275252
bmu,excepted_endpoints,4070
bmu,exceptions,11
bmu,hold_slack_ns,0.015355
bmu,max_delays_ns,5
bmu,period_ns,1.25
bmu,power_mw,179.44
bmu,setup_slack_ns,0
bmu,synth_cells,39842
bmu,timed_endpoints,80720
bmu,wire_length_um,645295
bmu_1ghz,alloc_gcps_1ghz,8
bmu_1ghz,bench_alloc_gcps,6.4
bmu_1ghz,bench_alloc_latency_cycles,6
bmu_1ghz,bench_release_gcps,6.4
bmu_1ghz,bench_window_end_ns,4813.8
bmu_1ghz,bench_window_start_ns,3813.8
bmu_1ghz,cell_area_um2,8487.92
bmu_1ghz,core_area_um2,266438
bmu_1ghz,die_area_um2,275252
bmu_1ghz,excepted_endpoints,4102
bmu_1ghz,exceptions,11
bmu_1ghz,hold_slack_ns,0.000951
bmu_1ghz,max_delays_ns,6
bmu_1ghz,period_ns,1
bmu_1ghz,power_mw,224.483
bmu_1ghz,release_gcps_1ghz,8
bmu_1ghz,setup_slack_ns,0
bmu_1ghz,synth_cells,40632
bmu_1ghz,timed_endpoints,81696
bmu_1ghz,wire_length_um,654323
bmu_1ghz_count,alloc_gcps_1ghz,8
bmu_1ghz_count,bench_alloc_gcps,6.4
bmu_1ghz_count,bench_alloc_latency_cycles,6
bmu_1ghz_count,bench_release_gcps,6.4
bmu_1ghz_count,bench_window_end_ns,4813.8
bmu_1ghz_count,bench_window_start_ns,3813.8
bmu_1ghz_count,cell_area_um2,8487.92
bmu_1ghz_count,core_area_um2,266438
bmu_1ghz_count,die_area_um2,275252
bmu_1ghz_count,excepted_endpoints,4102
bmu_1ghz_count,exceptions,11
bmu_1ghz_count,hold_slack_ns,0.000951
bmu_1ghz_count,max_delays_ns,6
bmu_1ghz_count,period_ns,1
bmu_1ghz_count,power_mw,224.483
bmu_1ghz_count,release_gcps_1ghz,8
bmu_1ghz_count,setup_slack_ns,0
bmu_1ghz_count,synth_cells,40632
bmu_1ghz_count,timed_endpoints,81696
bmu_1ghz_count,wire_length_um,654323
bmu_count,bench_alloc_gcps,6.4
bmu_count,bench_alloc_latency_cycles,6
bmu_count,bench_release_gcps,6.4
bmu_count,bench_window_end_ns,5568.4
bmu_count,bench_window_start_ns,4318.4
bmu_count,cell_area_um2,8430.78
bmu_count,core_area_um2,266438
bmu_count,die_area_um2,275252
bmu_count,excepted_endpoints,4070
bmu_count,exceptions,11
bmu_count,hold_slack_ns,0.005618
bmu_count,max_delays_ns,5
bmu_count,period_ns,1.25
bmu_count,power_mw,179.652
bmu_count,setup_slack_ns,0
bmu_count,synth_cells,40482
bmu_count,timed_endpoints,81696
bmu_count,wire_length_um,680175
bmu_eco,bench_alloc_gcps,6.4
bmu_eco,bench_alloc_latency_cycles,6
bmu_eco,bench_release_gcps,6.4
bmu_eco,bench_window_end_ns,5568.4
bmu_eco,bench_window_start_ns,4318.4
bmu_eco,cell_area_um2,8430.78
bmu_eco,core_area_um2,266438
bmu_eco,die_area_um2,275252
bmu_eco,excepted_endpoints,4070
bmu_eco,exceptions,11
bmu_eco,hold_slack_ns,0.005618
bmu_eco,max_delays_ns,5
bmu_eco,period_ns,1.25
bmu_eco,power_mw,179.652
bmu_eco,setup_slack_ns,0
bmu_eco,synth_cells,40482
bmu_eco,timed_endpoints,81696
bmu_eco,wire_length_um,680175
bmu_slice,bench_alloc_gcps,6.4
bmu_slice,bench_alloc_latency_cycles,6
bmu_slice,bench_release_gcps,6.4
bmu_slice,bench_window_end_ns,5568.4
bmu_slice,bench_window_start_ns,4318.4
bmu_slice,cell_area_um2,2484.11
bmu_slice,core_area_um2,15300.3
bmu_slice,die_area_um2,16418.8
bmu_slice,excepted_endpoints,0
bmu_slice,exceptions,7
bmu_slice,hold_slack_ns,0.006027
bmu_slice,period_ns,1.25
bmu_slice,power_mw,45.5591
bmu_slice,setup_slack_ns,0.044424
bmu_slice,synth_cells,16123
bmu_slice,timed_endpoints,23903
bmu_slice,wire_length_um,126774
bmu_slice_1ghz,bench_alloc_gcps,6.4
bmu_slice_1ghz,bench_alloc_latency_cycles,6
bmu_slice_1ghz,bench_release_gcps,6.4
bmu_slice_1ghz,bench_window_end_ns,4813.8
bmu_slice_1ghz,bench_window_start_ns,3813.8
bmu_slice_1ghz,cell_area_um2,2488.91
bmu_slice_1ghz,core_area_um2,15300.3
bmu_slice_1ghz,die_area_um2,16418.8
bmu_slice_1ghz,excepted_endpoints,0
bmu_slice_1ghz,exceptions,7
bmu_slice_1ghz,hold_slack_ns,0.013406
bmu_slice_1ghz,period_ns,1
bmu_slice_1ghz,power_mw,56.3395
bmu_slice_1ghz,setup_slack_ns,0.035355
bmu_slice_1ghz,synth_cells,16447
bmu_slice_1ghz,timed_endpoints,23903
bmu_slice_1ghz,wire_length_um,129358
bmu_slice_1ghz_count,bench_alloc_gcps,6.4
bmu_slice_1ghz_count,bench_alloc_latency_cycles,6
bmu_slice_1ghz_count,bench_release_gcps,6.4
bmu_slice_1ghz_count,bench_window_end_ns,4813.8
bmu_slice_1ghz_count,bench_window_start_ns,3813.8
bmu_slice_1ghz_count,cell_area_um2,2528.13
bmu_slice_1ghz_count,core_area_um2,15300.3
bmu_slice_1ghz_count,die_area_um2,16418.8
bmu_slice_1ghz_count,excepted_endpoints,0
bmu_slice_1ghz_count,exceptions,7
bmu_slice_1ghz_count,hold_slack_ns,0.01343
bmu_slice_1ghz_count,period_ns,1
bmu_slice_1ghz_count,power_mw,56.4278
bmu_slice_1ghz_count,setup_slack_ns,0.022541
bmu_slice_1ghz_count,synth_cells,16520
bmu_slice_1ghz_count,timed_endpoints,23903
bmu_slice_1ghz_count,wire_length_um,136089
bmu_slice_count,bench_alloc_gcps,6.4
bmu_slice_count,bench_alloc_latency_cycles,6
bmu_slice_count,bench_release_gcps,6.4
bmu_slice_count,bench_window_end_ns,5568.4
bmu_slice_count,bench_window_start_ns,4318.4
bmu_slice_count,cell_area_um2,2519.26
bmu_slice_count,core_area_um2,15300.3
bmu_slice_count,die_area_um2,16418.8
bmu_slice_count,excepted_endpoints,0
bmu_slice_count,exceptions,7
bmu_slice_count,hold_slack_ns,0.005872
bmu_slice_count,period_ns,1.25
bmu_slice_count,power_mw,45.6295
bmu_slice_count,setup_slack_ns,0.034941
bmu_slice_count,synth_cells,16244
bmu_slice_count,timed_endpoints,23903
bmu_slice_count,wire_length_um,134239
