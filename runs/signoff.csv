name,figure,value
corr_part,bench_block_cycles,2688
corr_part,bench_steady_from_ns,25701
corr_part,bench_steady_to_ns,62313
corr_part,cell_area_um2,4466.95
corr_part,core_area_um2,10402.9
corr_part,die_area_um2,10849.3
corr_part,excepted_endpoints,720
corr_part,exceptions,6
corr_part,hold_slack_ns,0.010236
corr_part,max_delays_ns,11.882
corr_part,period_ns,0.941
corr_part,power_mw,49.8347
corr_part,setup_slack_ns,0.034164
corr_part,synth_cells,24901
corr_part,timed_endpoints,24884
corr_part,wire_length_um,141431
