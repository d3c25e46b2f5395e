name,figure,value
vrf_slice,bench_ops_per_cycle,3
vrf_slice,bench_permute_latency,6
vrf_slice,bench_retry_latency,2
vrf_slice,cell_area_um2,2805.59
vrf_slice,core_area_um2,5278.98
vrf_slice,die_area_um2,5597.52
vrf_slice,excepted_endpoints,0
vrf_slice,exceptions,3
vrf_slice,hold_slack_ns,0.011391
vrf_slice,period_ns,0.8333
vrf_slice,power_mw,5.05534
vrf_slice,setup_slack_ns,0.044431
vrf_slice,synth_cells,13236
vrf_slice,timed_endpoints,18762
vrf_slice,wire_length_um,126497
vrf_top,bench_ops_per_cycle,3
vrf_top,bench_permute_latency,6
vrf_top,bench_retry_latency,2
vrf_top,cell_area_um2,2780.01
vrf_top,core_area_um2,79904.1
vrf_top,die_area_um2,79904.1
vrf_top,excepted_endpoints,490
vrf_top,exceptions,9
vrf_top,hold_slack_ns,0.006145
vrf_top,max_delays_ns,0.8333
vrf_top,period_ns,0.8333
vrf_top,power_mw,52.9775
vrf_top,setup_slack_ns,0.017716
vrf_top,synth_cells,11244
vrf_top,timed_endpoints,12713
vrf_top,wire_length_um,316208
