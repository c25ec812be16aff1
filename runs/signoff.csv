name,figure,value
idm_slice,bench_line_symbols_per_kcycle,5333
idm_slice,bench_loaded_turnaround_cycles,295
idm_slice,cell_area_um2,9429.54
idm_slice,core_area_um2,33718.9
idm_slice,die_area_um2,34542.5
idm_slice,excepted_endpoints,0
idm_slice,exceptions,2
idm_slice,hold_slack_ns,0.011393
idm_slice,period_ns,0.714
idm_slice,power_mw,93.8034
idm_slice,setup_slack_ns,0.004095
idm_slice,synth_cells,52417
idm_slice,timed_endpoints,39304
idm_slice,wire_length_um,444036
idm_slice_eco,bench_line_symbols_per_kcycle,5333
idm_slice_eco,bench_llrs_at_minus15,304964
idm_slice_eco,bench_loaded_turnaround_cycles,295
idm_slice_eco,cell_area_um2,9437.47
idm_slice_eco,core_area_um2,33718.9
idm_slice_eco,die_area_um2,34542.5
idm_slice_eco,excepted_endpoints,0
idm_slice_eco,exceptions,2
idm_slice_eco,hold_slack_ns,0.011673
idm_slice_eco,period_ns,0.714
idm_slice_eco,power_mw,93.8258
idm_slice_eco,setup_slack_ns,0.00424
idm_slice_eco,synth_cells,52443
idm_slice_eco,timed_endpoints,39304
idm_slice_eco,wire_length_um,444435
idm_top,bench_line_symbols_per_kcycle,5333
idm_top,bench_loaded_turnaround_cycles,295
idm_top,bench_turnaround_cycles,32
idm_top,cell_area_um2,2753.32
idm_top,core_area_um2,176962
idm_top,die_area_um2,178900
idm_top,excepted_endpoints,104
idm_top,exceptions,14
idm_top,hold_slack_ns,0.012378
idm_top,max_delays_ns,0.714
idm_top,period_ns,0.714
idm_top,power_mw,423.143
idm_top,setup_slack_ns,0.004903
idm_top,synth_cells,8063
idm_top,timed_endpoints,17146
idm_top,wire_length_um,555960
idm_top_eco,bench_line_symbols_per_kcycle,5333
idm_top_eco,bench_llrs_at_minus15,304964
idm_top_eco,bench_loaded_turnaround_cycles,295
idm_top_eco,bench_turnaround_cycles,32
idm_top_eco,bench_xferrst_case1_trials,50
idm_top_eco,bench_xferrst_case2_trials,94
idm_top_eco,bench_xferrst_case3_trials,126
idm_top_eco,bench_xferrst_ready_after_core_reset_max,40
idm_top_eco,bench_xferrst_ready_after_release_max,44
idm_top_eco,cell_area_um2,2754.58
idm_top_eco,core_area_um2,176962
idm_top_eco,die_area_um2,178900
idm_top_eco,excepted_endpoints,104
idm_top_eco,exceptions,14
idm_top_eco,hold_slack_ns,0.012378
idm_top_eco,max_delays_ns,0.714
idm_top_eco,period_ns,0.714
idm_top_eco,power_mw,423.189
idm_top_eco,setup_slack_ns,0.004903
idm_top_eco,synth_cells,8017
idm_top_eco,timed_endpoints,17146
idm_top_eco,wire_length_um,556089
