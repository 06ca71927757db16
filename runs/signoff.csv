name,figure,value
paros_pmu,bench_count_rate,48
paros_pmu,bench_drain_cycles_per_counter,1
paros_pmu,bench_window_end_ns,3679
paros_pmu,bench_window_start_ns,1757.1
paros_pmu,cell_area_um2,2945.29
paros_pmu,core_area_um2,82999.2
paros_pmu,die_area_um2,83275.4
paros_pmu,excepted_endpoints,392
paros_pmu,exceptions,22
paros_pmu,hold_slack_ns,0.007301
paros_pmu,max_delays_ns,4.509
paros_pmu,period_ns,1
paros_pmu,power_mw,111.784
paros_pmu,setup_slack_ns,0.036956
paros_pmu,synth_cells,13521
paros_pmu,timed_endpoints,13790
paros_pmu,wire_length_um,275651
paros_slice_south,bench_count_rate,48
paros_slice_south,bench_drain_cycles_per_counter,1
paros_slice_south,bench_window_end_ns,3679
paros_slice_south,bench_window_start_ns,1757.1
paros_slice_south,cell_area_um2,3903.56
paros_slice_south,core_area_um2,6680.18
paros_slice_south,die_area_um2,7059.37
paros_slice_south,excepted_endpoints,500
paros_slice_south,exceptions,18
paros_slice_south,hold_slack_ns,0.001784
paros_slice_south,max_delays_ns,1.9
paros_slice_south,period_ns,1
paros_slice_south,power_mw,10.419
paros_slice_south,setup_slack_ns,0.01734
paros_slice_south,synth_cells,28308
paros_slice_south,timed_endpoints,17026
paros_slice_south,wire_length_um,152725
paros_slice_west,bench_count_rate,48
paros_slice_west,bench_drain_cycles_per_counter,1
paros_slice_west,bench_window_end_ns,3679
paros_slice_west,bench_window_start_ns,1757.1
paros_slice_west,cell_area_um2,3927.06
paros_slice_west,core_area_um2,6677.06
paros_slice_west,die_area_um2,7056.14
paros_slice_west,excepted_endpoints,500
paros_slice_west,exceptions,18
paros_slice_west,hold_slack_ns,0.002892
paros_slice_west,max_delays_ns,1.9
paros_slice_west,period_ns,1
paros_slice_west,power_mw,10.0859
paros_slice_west,setup_slack_ns,0.002179
paros_slice_west,synth_cells,28308
paros_slice_west,timed_endpoints,17026
paros_slice_west,wire_length_um,148298
