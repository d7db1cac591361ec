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
