name,figure,value
rte,bench_bist_cycles,5125
rte,bench_headers_per_kcycle,999
rte,bench_placement_latency_cycles,9
rte,cell_area_um2,10800.1
rte,core_area_um2,82483.4
rte,die_area_um2,85134.1
rte,excepted_endpoints,0
rte,exceptions,5
rte,hold_slack_ns,0.004142
rte,period_ns,1
rte,power_mw,173.459
rte,setup_slack_ns,0.005703
rte,synth_cells,45355
rte,timed_endpoints,101025
rte,wire_length_um,1.36707e+06
