name,figure,value
wce_pgroup,bench_cycles_per_vector,4
wce_pgroup,bench_latency_spread_cycles,0
wce_pgroup,bench_sustained_end_ns,353975
wce_pgroup,bench_sustained_start_ns,331475
wce_pgroup,bench_traffic_end_ns,389044
wce_pgroup,bench_traffic_start_ns,328184
wce_pgroup,bench_vector_latency_cycles,19
wce_pgroup,cell_area_um2,365798
wce_pgroup,core_area_um2,1.39089e+06
wce_pgroup,die_area_um2,1.40138e+06
wce_pgroup,excepted_endpoints,0
wce_pgroup,exceptions,1
wce_pgroup,hold_slack_ns,0.052004
wce_pgroup,period_ns,7.5
wce_pgroup,power_mw,59.5765
wce_pgroup,setup_slack_ns,0.945244
wce_pgroup,synth_cells,8246
wce_pgroup,timed_endpoints,25555
wce_pgroup,wire_length_um,2.38639e+06
wce_top,bench_cycles_per_vector,4
wce_top,bench_latency_spread_cycles,0
wce_top,bench_sustained_end_ns,353975
wce_top,bench_sustained_start_ns,331475
wce_top,bench_traffic_end_ns,389044
wce_top,bench_traffic_start_ns,328184
wce_top,bench_vector_latency_cycles,19
wce_top,cell_area_um2,355064
wce_top,core_area_um2,7.80555e+06
wce_top,die_area_um2,7.83821e+06
wce_top,excepted_endpoints,548
wce_top,exceptions,9
wce_top,hold_slack_ns,0.089606
wce_top,max_delays_ns,7.5
wce_top,period_ns,7.5
wce_top,power_mw,250.123
wce_top,setup_slack_ns,0.49623
wce_top,synth_cells,9330
wce_top,timed_endpoints,23700
wce_top,wire_length_um,2.1434e+06
