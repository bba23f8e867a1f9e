name,figure,value
rbi,bench_cycles_per_body,20
rbi,bench_workload_from_ns,206213
rbi,bench_workload_to_ns,216332
rbi,cell_area_um2,24911.4
rbi,core_area_um2,50367
rbi,die_area_um2,52412.4
rbi,excepted_endpoints,645
rbi,exceptions,9
rbi,hold_slack_ns,0.00105
rbi,max_delays_ns,10.943
rbi,period_ns,0.943
rbi,power_mw,39.1091
rbi,setup_slack_ns,0.011893
rbi,synth_cells,141650
rbi,timed_endpoints,88088
rbi,wire_length_um,953025
