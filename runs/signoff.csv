name,figure,value
saic_eq,bench_burst_cycles,15746
saic_eq,cell_area_um2,975596
saic_eq,core_area_um2,2.84028e+06
saic_eq,die_area_um2,2.91659e+06
saic_eq,excepted_endpoints,12
saic_eq,exceptions,8
saic_eq,hold_slack_ns,0.100375
saic_eq,max_delays_ns,3.5
saic_eq,period_ns,6.993
saic_eq,power_mw,38.2028
saic_eq,setup_slack_ns,0.343494
saic_eq,synth_cells,45237
saic_eq,timed_endpoints,42977
saic_eq,wire_length_um,3.03002e+06
