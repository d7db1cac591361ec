name,figure,value
voq,bench_choke_to_pick_cycles,9
voq,bench_op_interval_x100,200
voq,bench_repick_cycles,6
voq,cell_area_um2,563923
voq,core_area_um2,5.90975e+06
voq,die_area_um2,6.01153e+06
voq,excepted_endpoints,10440
voq,exceptions,12
voq,hold_slack_ns,0.038759
voq,max_delays_ns,12.86
voq,period_ns,12.86
voq,power_mw,102.815
voq,setup_slack_ns,0.71401
voq,synth_cells,39775
voq,timed_endpoints,44521
voq,wire_length_um,3.82289e+06
voq_share_eco,bench_choke_to_pick_cycles,9
voq_share_eco,bench_op_interval_x100,200
voq_share_eco,bench_repick_cycles,6
voq_share_eco,cell_area_um2,563923
voq_share_eco,core_area_um2,5.90975e+06
voq_share_eco,die_area_um2,6.01153e+06
voq_share_eco,excepted_endpoints,10444
voq_share_eco,exceptions,12
voq_share_eco,hold_slack_ns,0.03885
voq_share_eco,max_delays_ns,12.86
voq_share_eco,period_ns,12.86
voq_share_eco,power_mw,102.818
voq_share_eco,setup_slack_ns,0.71401
voq_share_eco,synth_cells,39722
voq_share_eco,timed_endpoints,44529
voq_share_eco,wire_length_um,3.82461e+06
