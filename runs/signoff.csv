name,figure,value
rbi,bench_cycles_per_body,20
rbi,bench_workload_from_ns,206213
rbi,bench_workload_to_ns,216332
rbi,cell_area_um2,24928.3
rbi,core_area_um2,50367
rbi,die_area_um2,52412.4
rbi,excepted_endpoints,645
rbi,exceptions,9
rbi,hold_slack_ns,0.001108
rbi,max_delays_ns,10.943
rbi,period_ns,0.943
rbi,power_mw,39.3839
rbi,setup_slack_ns,0.011381
rbi,synth_cells,141553
rbi,timed_endpoints,88233
rbi,wire_length_um,951933
