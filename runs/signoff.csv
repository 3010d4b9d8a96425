name,figure,value
saic_eq,bench_burst_cycles,15734
saic_eq,cell_area_um2,1.11381e+06
saic_eq,core_area_um2,3.17464e+06
saic_eq,die_area_um2,3.25729e+06
saic_eq,excepted_endpoints,12
saic_eq,exceptions,8
saic_eq,hold_slack_ns,0.092197
saic_eq,max_delays_ns,3.5
saic_eq,period_ns,6.993
saic_eq,power_mw,56.1773
saic_eq,setup_slack_ns,0.424876
saic_eq,synth_cells,59294
saic_eq,timed_endpoints,44965
saic_eq,wire_length_um,3.535e+06
