name,figure,value
rse,bench_lane_record_pct,65.6
rse,bench_lane_record_pct_latency200,65.6
rse,bench_leaf_cycles,128
rse,bench_level_cycles,4
rse,bench_record_pct,100
rse,bench_record_pct_after_stall,100
rse,cell_area_um2,19372.4
rse,core_area_um2,58872
rse,die_area_um2,61512.2
rse,excepted_endpoints,3738
rse,exceptions,16
rse,hold_slack_ns,0.003969
rse,max_delays_ns,11.111
rse,period_ns,1.111
rse,power_mw,104.326
rse,setup_slack_ns,0.027733
rse,synth_cells,117177
rse,timed_endpoints,87512
rse,wire_length_um,1.16552e+06
rse_eco,bench_lane_record_pct,65.6
rse_eco,bench_lane_record_pct_latency200,65.6
rse_eco,bench_leaf_cycles,128
rse_eco,bench_level_cycles,4
rse_eco,bench_record_pct,100
rse_eco,bench_record_pct_after_stall,100
rse_eco,cell_area_um2,19372.4
rse_eco,core_area_um2,58872
rse_eco,die_area_um2,61512.2
rse_eco,eco_cells_changed,98
rse_eco,excepted_endpoints,3738
rse_eco,exceptions,16
rse_eco,hold_slack_ns,0.004868
rse_eco,max_delays_ns,11.111
rse_eco,period_ns,1.111
rse_eco,power_mw,104.911
rse_eco,setup_slack_ns,0.020117
rse_eco,synth_cells,117177
rse_eco,timed_endpoints,87512
rse_eco,wire_length_um,1.16552e+06
