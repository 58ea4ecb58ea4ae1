name,figure,value
denc_engine,bench_axi_reset_first_access_edges,5
denc_engine,bench_core_reset_first_beat_edges,5
denc_engine,bench_cycles,8051
denc_engine,bench_ext_all_window_cycles,416
denc_engine,bench_idle_end_ns,3785.95
denc_engine,bench_idle_start_ns,37.948
denc_engine,bench_nomatch_bytes_per_cycle,3.4074
denc_engine,bench_nomatch_max_pair_cycles,4803
denc_engine,bench_shift_end_ns,4056.64
denc_engine,bench_shift_start_ns,47.641
denc_engine,bench_window_end_ns,2020.64
denc_engine,bench_window_start_ns,1630.85
denc_engine,cell_area_um2,5112.42
denc_engine,core_area_um2,14917
denc_engine,die_area_um2,15452.8
denc_engine,excepted_endpoints,0
denc_engine,exceptions,6
denc_engine,hold_slack_ns,0.012611
denc_engine,period_ns,0.937
denc_engine,power_mw,61.6205
denc_engine,setup_slack_ns,0.007783
denc_engine,synth_cells,29733
denc_engine,timed_endpoints,34878
denc_engine,wire_length_um,221842
denc_slice,bench_axi_reset_first_access_edges,5
denc_slice,bench_core_reset_first_beat_edges,5
denc_slice,bench_cycles,8051
denc_slice,bench_ext_all_window_cycles,416
denc_slice,bench_idle_end_ns,3785.95
denc_slice,bench_idle_start_ns,37.948
denc_slice,bench_nomatch_bytes_per_cycle,3.4074
denc_slice,bench_nomatch_max_pair_cycles,4803
denc_slice,bench_shift_end_ns,4056.64
denc_slice,bench_shift_start_ns,47.641
denc_slice,bench_window_end_ns,2020.64
denc_slice,bench_window_start_ns,1630.85
denc_slice,cell_area_um2,2363.48
denc_slice,core_area_um2,135252
denc_slice,die_area_um2,136899
denc_slice,excepted_endpoints,2249
denc_slice,exceptions,14
denc_slice,hold_slack_ns,0.005084
denc_slice,max_delays_ns,0.937
denc_slice,period_ns,0.937
denc_slice,power_mw,297.344
denc_slice,setup_slack_ns,0
denc_slice,synth_cells,8598
denc_slice,timed_endpoints,19208
denc_slice,wire_length_um,533238
