name,figure,value
rte,bench_bist_cycles,5125
rte,bench_headers_per_kcycle,999
rte,bench_placement_latency_cycles,8
rte,cell_area_um2,10145.5
rte,core_area_um2,82483.4
rte,die_area_um2,85134.1
rte,excepted_endpoints,0
rte,exceptions,5
rte,hold_slack_ns,-0.073924
rte,period_ns,1
rte,power_mw,172.25
rte,setup_slack_ns,-0.152547
rte,synth_cells,46661
rte,timed_endpoints,100965
rte,wire_length_um,1.18053e+06
