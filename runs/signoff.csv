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
