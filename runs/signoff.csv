name,figure,value
saic_eq,bench_burst_cycles,15746
saic_eq,cell_area_um2,983122
saic_eq,clock_power,6.05534
saic_eq,core_area_um2,2.84028e+06
saic_eq,die_area_um2,2.91659e+06
saic_eq,excepted_endpoints,12
saic_eq,exceptions,8
saic_eq,hold_slack_ns,0.109367
saic_eq,max_delays_ns,3.5
saic_eq,period_ns,6.993
saic_eq,power_mw,21.6016
saic_eq,sequential_power,9.87898
saic_eq,setup_slack_ns,0.156859
saic_eq,synth_cells,45197
saic_eq,timed_endpoints,43204
saic_eq,wire_length_um,3.08785e+06
