name,figure,value
corr_part,bench_block_cycles,2688
corr_part,bench_steady_from_ns,25701
corr_part,bench_steady_to_ns,62313
corr_part,cell_area_um2,4470.51
corr_part,core_area_um2,10402.9
corr_part,die_area_um2,10849.3
corr_part,excepted_endpoints,740
corr_part,exceptions,6
corr_part,hold_slack_ns,0.009932
corr_part,max_delays_ns,11.882
corr_part,period_ns,0.941
corr_part,power_mw,33.4195
corr_part,setup_slack_ns,0.122439
corr_part,synth_cells,25179
corr_part,timed_endpoints,25272
corr_part,wire_length_um,139987
corr_part_1250,bench_block_cycles,2688
corr_part_1250,bench_steady_from_ns,21850
corr_part_1250,bench_steady_to_ns,52976
corr_part_1250,cell_area_um2,4470.51
corr_part_1250,cell_power_mw,16.2834
corr_part_1250,core_area_um2,10402.9
corr_part_1250,die_area_um2,10849.3
corr_part_1250,excepted_endpoints,740
corr_part_1250,exceptions,6
corr_part_1250,hold_slack_ns,0.009932
corr_part_1250,max_delays_ns,11.6
corr_part_1250,period_ns,0.8
corr_part_1250,power_mw,37.8253
corr_part_1250,setup_slack_ns,0.014547
corr_part_1250,synth_cells,25179
corr_part_1250,timed_endpoints,25272
corr_part_1250,wire_length_um,139987
dd_tracker,bench_block_cycles,2688
dd_tracker,bench_steady_from_ns,25701
dd_tracker,bench_steady_to_ns,62313
dd_tracker,cell_area_um2,2891.18
dd_tracker,core_area_um2,58494.2
dd_tracker,die_area_um2,59198.1
dd_tracker,excepted_endpoints,0
dd_tracker,exceptions,4
dd_tracker,hold_slack_ns,0.007936
dd_tracker,period_ns,0.941
dd_tracker,power_mw,141.971
dd_tracker,setup_slack_ns,0.081905
dd_tracker,synth_cells,13776
dd_tracker,timed_endpoints,16448
dd_tracker,wire_length_um,105511
dd_tracker_1250,bench_block_cycles,2688
dd_tracker_1250,bench_steady_from_ns,21850
dd_tracker_1250,bench_steady_to_ns,52976
dd_tracker_1250,cell_area_um2,2891.18
dd_tracker_1250,cell_power_mw,2.82152
dd_tracker_1250,core_area_um2,58494.2
dd_tracker_1250,die_area_um2,59198.1
dd_tracker_1250,excepted_endpoints,0
dd_tracker_1250,exceptions,4
dd_tracker_1250,hold_slack_ns,0.007936
dd_tracker_1250,period_ns,0.8
dd_tracker_1250,power_mw,160.466
dd_tracker_1250,setup_slack_ns,0.017905
dd_tracker_1250,synth_cells,13776
dd_tracker_1250,timed_endpoints,16448
dd_tracker_1250,wire_length_um,105511
