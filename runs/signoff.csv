name,figure,value
corr_part,bench_block_cycles,2688
corr_part,bench_steady_from_ns,25701
corr_part,bench_steady_to_ns,62313
corr_part,cell_area_um2,4482.4
corr_part,core_area_um2,10402.9
corr_part,die_area_um2,10849.3
corr_part,excepted_endpoints,720
corr_part,exceptions,6
corr_part,hold_slack_ns,0.01082
corr_part,max_delays_ns,11.882
corr_part,period_ns,0.941
corr_part,power_mw,49.8105
corr_part,setup_slack_ns,0.033057
corr_part,synth_cells,25213
corr_part,timed_endpoints,24932
corr_part,wire_length_um,140443
dd_tracker,bench_block_cycles,2688
dd_tracker,bench_steady_from_ns,25701
dd_tracker,bench_steady_to_ns,62313
dd_tracker,cell_area_um2,2648.75
dd_tracker,core_area_um2,58494.2
dd_tracker,die_area_um2,59198.1
dd_tracker,excepted_endpoints,0
dd_tracker,exceptions,4
dd_tracker,hold_slack_ns,0.009124
dd_tracker,period_ns,0.941
dd_tracker,power_mw,213.933
dd_tracker,setup_slack_ns,0.047119
dd_tracker,synth_cells,13637
dd_tracker,timed_endpoints,16330
dd_tracker,wire_length_um,100860
dd_tracker_eco2,bench_block_cycles,2688
dd_tracker_eco2,bench_steady_from_ns,25701
dd_tracker_eco2,bench_steady_to_ns,62313
dd_tracker_eco2,cell_area_um2,2648.75
dd_tracker_eco2,core_area_um2,58494.2
dd_tracker_eco2,die_area_um2,59198.1
dd_tracker_eco2,excepted_endpoints,0
dd_tracker_eco2,exceptions,4
dd_tracker_eco2,hold_slack_ns,0.009124
dd_tracker_eco2,period_ns,0.941
dd_tracker_eco2,power_mw,213.933
dd_tracker_eco2,setup_slack_ns,0.02995
dd_tracker_eco2,synth_cells,13584
dd_tracker_eco2,timed_endpoints,16332
dd_tracker_eco2,wire_length_um,100993
