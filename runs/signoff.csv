name,figure,value
saic_eq,bench_burst_cycles,15746
saic_eq,cell_area_um2,987638
saic_eq,clock_power,5.89219
saic_eq,core_area_um2,2.84028e+06
saic_eq,die_area_um2,2.91659e+06
saic_eq,excepted_endpoints,12
saic_eq,exceptions,8
saic_eq,hold_slack_ns,0.096214
saic_eq,max_delays_ns,3.4965
saic_eq,period_ns,6.993
saic_eq,power_mw,21.1042
saic_eq,sequential_power,9.88115
saic_eq,setup_slack_ns,0.681806
saic_eq,synth_cells,45797
saic_eq,timed_endpoints,43204
saic_eq,wire_length_um,2.94758e+06
saic_eq_156,bench_burst_cycles,15746
saic_eq_156,cell_area_um2,987638
saic_eq_156,clock_power,6.42798
saic_eq_156,core_area_um2,2.84028e+06
saic_eq_156,die_area_um2,2.91659e+06
saic_eq_156,excepted_endpoints,12
saic_eq_156,exceptions,8
saic_eq_156,hold_slack_ns,0.096214
saic_eq_156,max_delays_ns,3.205
saic_eq_156,period_ns,6.41
saic_eq_156,power_mw,23.0202
saic_eq_156,sequential_power,10.7793
saic_eq_156,setup_slack_ns,0.098805
saic_eq_156,synth_cells,45797
saic_eq_156,timed_endpoints,43204
saic_eq_156,wire_length_um,2.94758e+06
