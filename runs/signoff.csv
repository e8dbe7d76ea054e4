name,figure,value
rse,bench_leaf_cycles,128
rse,bench_level_cycles,4
rse,bench_record_pct,99
rse,bench_record_pct_after_stall,99
rse,cell_area_um2,19293.7
rse,core_area_um2,58872
rse,die_area_um2,61512.2
rse,excepted_endpoints,3714
rse,exceptions,16
rse,hold_slack_ns,0.003631
rse,max_delays_ns,11.111
rse,period_ns,1.111
rse,power_mw,104.124
rse,setup_slack_ns,0.01192
rse,synth_cells,115743
rse,timed_endpoints,87464
rse,wire_length_um,1.13977e+06
rse_eco,bench_leaf_cycles,128
rse_eco,bench_level_cycles,4
rse_eco,bench_record_pct,99
rse_eco,bench_record_pct_after_stall,99
rse_eco,cell_area_um2,19293.7
rse_eco,core_area_um2,58872
rse_eco,die_area_um2,61512.2
rse_eco,eco_cells_changed,525
rse_eco,excepted_endpoints,3714
rse_eco,exceptions,16
rse_eco,hold_slack_ns,0.003033
rse_eco,max_delays_ns,11.111
rse_eco,period_ns,1.111
rse_eco,power_mw,104.709
rse_eco,setup_slack_ns,0.005105
rse_eco,synth_cells,115743
rse_eco,timed_endpoints,87464
rse_eco,wire_length_um,1.13977e+06
