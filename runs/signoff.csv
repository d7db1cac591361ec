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
