name,figure,value
saic_eq,bench_burst_cycles,15734
saic_eq,cell_area_um2,1.11815e+06
saic_eq,core_area_um2,3.17464e+06
saic_eq,die_area_um2,3.25729e+06
saic_eq,excepted_endpoints,12
saic_eq,exceptions,9
saic_eq,hold_slack_ns,0.118719
saic_eq,max_delays_ns,3.5
saic_eq,period_ns,6.993
saic_eq,power_mw,56.2657
saic_eq,setup_slack_ns,0.46339
saic_eq,synth_cells,59823
saic_eq,timed_endpoints,36572
saic_eq,wire_length_um,3.58478e+06
