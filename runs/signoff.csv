name,figure,value
rse,bench_lane_record_pct,65.6
rse,bench_lane_record_pct_latency200,65.6
rse,bench_lane_share_cycles,128
rse,bench_lane_share_cycles_latency250,128.1
rse,bench_leaf_cycles,128
rse,bench_level_cycles,4
rse,bench_record_pct,100
rse,bench_record_pct_after_stall,100
rse,cell_area_um2,19556.9
rse,core_area_um2,58872
rse,die_area_um2,61512.2
rse,excepted_endpoints,3818
rse,exceptions,16
rse,hold_slack_ns,0.003059
rse,max_delays_ns,11.111
rse,period_ns,1.111
rse,power_mw,104.692
rse,setup_slack_ns,0.02587
rse,synth_cells,116654
rse,timed_endpoints,89848
rse,wire_length_um,1.18701e+06
rse_eco,bench_lane_record_pct,65.6
rse_eco,bench_lane_record_pct_latency200,65.6
rse_eco,bench_lane_share_cycles,128
rse_eco,bench_lane_share_cycles_latency250,128.1
rse_eco,bench_leaf_cycles,128
rse_eco,bench_level_cycles,4
rse_eco,bench_record_pct,100
rse_eco,bench_record_pct_after_stall,100
rse_eco,cell_area_um2,19556.9
rse_eco,core_area_um2,58872
rse_eco,die_area_um2,61512.2
rse_eco,eco_cells_changed,291
rse_eco,excepted_endpoints,3818
rse_eco,exceptions,16
rse_eco,hold_slack_ns,0.003187
rse_eco,max_delays_ns,11.111
rse_eco,period_ns,1.111
rse_eco,power_mw,105.279
rse_eco,setup_slack_ns,0.020622
rse_eco,synth_cells,116654
rse_eco,timed_endpoints,89848
rse_eco,wire_length_um,1.18701e+06
