name,figure,value
tcr,bench_chips_per_cycle,1.9998
tcr,cell_area_um2,2.33355e+06
tcr,core_area_um2,4.49449e+06
tcr,die_area_um2,4.55487e+06
tcr,excepted_endpoints,2130
tcr,exceptions,15
tcr,hold_slack_ns,0.075685
tcr,max_delays_ns,7.843
tcr,period_ns,7.843
tcr,power_mw,120.263
tcr,setup_slack_ns,0
tcr,synth_cells,135223
tcr,timed_endpoints,70168
tcr,wire_length_um,9.1484e+06
tcr-eco,bench_chips_per_cycle,1.9998
tcr-eco,cell_area_um2,1.89463e+06
tcr-eco,core_area_um2,4.49449e+06
tcr-eco,die_area_um2,4.55487e+06
tcr-eco,excepted_endpoints,2130
tcr-eco,exceptions,15
tcr-eco,hold_slack_ns,0.08994
tcr-eco,max_delays_ns,7.843
tcr-eco,period_ns,7.843
tcr-eco,power_mw,120.961
tcr-eco,setup_slack_ns,0.503856
tcr-eco,synth_cells,114956
tcr-eco,timed_endpoints,51217
tcr-eco,wire_length_um,8.16376e+06
