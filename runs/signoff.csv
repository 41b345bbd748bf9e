name,figure,value
rte,bench_bist_cycles,5125
rte,bench_headers_per_kcycle,999
rte,bench_placement_latency_cycles,9
rte,cell_area_um2,11010.6
rte,core_area_um2,82483.4
rte,die_area_um2,85134.1
rte,excepted_endpoints,0
rte,exceptions,5
rte,hold_slack_ns,0.001999
rte,period_ns,1
rte,power_mw,173.966
rte,setup_slack_ns,0.00465
rte,synth_cells,45978
rte,timed_endpoints,101889
rte,wire_length_um,1.40085e+06
