name,figure,value
corr_part,bench_block_cycles,2688
corr_part,bench_steady_from_ns,25701
corr_part,bench_steady_to_ns,62313
corr_part,cell_area_um2,4438.09
corr_part,core_area_um2,10402.9
corr_part,die_area_um2,10849.3
corr_part,excepted_endpoints,720
corr_part,exceptions,6
corr_part,hold_slack_ns,0.009766
corr_part,max_delays_ns,11.882
corr_part,period_ns,0.941
corr_part,power_mw,50.3808
corr_part,setup_slack_ns,0.152495
corr_part,synth_cells,25213
corr_part,timed_endpoints,24932
corr_part,wire_length_um,138586
corr_part_1250,bench_block_cycles,2688
corr_part_1250,bench_steady_from_ns,21850
corr_part_1250,bench_steady_to_ns,52976
corr_part_1250,cell_area_um2,4438.09
corr_part_1250,core_area_um2,10402.9
corr_part_1250,die_area_um2,10849.3
corr_part_1250,excepted_endpoints,720
corr_part_1250,exceptions,6
corr_part_1250,hold_slack_ns,0.009766
corr_part_1250,max_delays_ns,11.6
corr_part_1250,period_ns,0.8
corr_part_1250,power_mw,57.7844
corr_part_1250,setup_slack_ns,0.011495
corr_part_1250,synth_cells,25213
corr_part_1250,timed_endpoints,24932
corr_part_1250,wire_length_um,138586
dd_tracker,bench_block_cycles,2688
dd_tracker,bench_steady_from_ns,25701
dd_tracker,bench_steady_to_ns,62313
dd_tracker,cell_area_um2,2725.6
dd_tracker,core_area_um2,58494.2
dd_tracker,die_area_um2,59198.1
dd_tracker,excepted_endpoints,0
dd_tracker,exceptions,4
dd_tracker,hold_slack_ns,0.007833
dd_tracker,period_ns,0.941
dd_tracker,power_mw,216.253
dd_tracker,setup_slack_ns,0.137471
dd_tracker,synth_cells,14278
dd_tracker,timed_endpoints,16334
dd_tracker,wire_length_um,101426
dd_tracker_1250,bench_block_cycles,2688
dd_tracker_1250,bench_steady_from_ns,21850
dd_tracker_1250,bench_steady_to_ns,52976
dd_tracker_1250,cell_area_um2,2725.6
dd_tracker_1250,core_area_um2,58494.2
dd_tracker_1250,die_area_um2,59198.1
dd_tracker_1250,excepted_endpoints,0
dd_tracker_1250,exceptions,4
dd_tracker_1250,hold_slack_ns,0.007833
dd_tracker_1250,period_ns,0.8
dd_tracker_1250,power_mw,247.877
dd_tracker_1250,setup_slack_ns,0.063515
dd_tracker_1250,synth_cells,14278
dd_tracker_1250,timed_endpoints,16334
dd_tracker_1250,wire_length_um,101426
