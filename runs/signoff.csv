name,figure,value
voq,bench_choke_to_pick_cycles,9
voq,bench_op_interval_x100,200
voq,bench_repick_cycles,6
voq,cell_area_um2,553928
voq,core_area_um2,5.90975e+06
voq,die_area_um2,6.01153e+06
voq,excepted_endpoints,10444
voq,exceptions,12
voq,hold_slack_ns,0.087516
voq,max_delays_ns,12.86
voq,period_ns,12.86
voq,power_mw,101.444
voq,setup_slack_ns,0.840656
voq,synth_cells,40625
voq,timed_endpoints,44325
voq,wire_length_um,3.76501e+06
voq_rate_eco,bench_choke_to_pick_cycles,9
voq_rate_eco,bench_op_interval_x100,200
voq_rate_eco,bench_repick_cycles,6
voq_rate_eco,cell_area_um2,555369
voq_rate_eco,core_area_um2,5.90975e+06
voq_rate_eco,die_area_um2,6.01153e+06
voq_rate_eco,excepted_endpoints,10444
voq_rate_eco,exceptions,12
voq_rate_eco,hold_slack_ns,0.087516
voq_rate_eco,max_delays_ns,12.86
voq_rate_eco,period_ns,12.86
voq_rate_eco,power_mw,101.593
voq_rate_eco,setup_slack_ns,0.840673
voq_rate_eco,synth_cells,39775
voq_rate_eco,timed_endpoints,44325
voq_rate_eco,wire_length_um,3.79067e+06
