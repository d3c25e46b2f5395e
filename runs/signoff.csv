name,figure,value
vrf_slice,bench_ops_per_cycle,3
vrf_slice,bench_permute_latency,6
vrf_slice,bench_retry_latency,2
vrf_slice,cell_area_um2,2765.39
vrf_slice,core_area_um2,5393.43
vrf_slice,die_area_um2,5715.36
vrf_slice,excepted_endpoints,0
vrf_slice,exceptions,3
vrf_slice,hold_slack_ns,0.013088
vrf_slice,period_ns,0.8333
vrf_slice,power_mw,3.11329
vrf_slice,setup_slack_ns,0.065669
vrf_slice,synth_cells,13406
vrf_slice,timed_endpoints,18762
vrf_slice,wire_length_um,131792
vrf_top,bench_ops_per_cycle,3
vrf_top,bench_permute_latency,6
vrf_top,bench_retry_latency,2
vrf_top,cell_area_um2,2838.61
vrf_top,core_area_um2,81112.2
vrf_top,die_area_um2,81112.2
vrf_top,excepted_endpoints,484
vrf_top,exceptions,9
vrf_top,hold_slack_ns,0.006561
vrf_top,max_delays_ns,0.8333
vrf_top,period_ns,0.8333
vrf_top,power_mw,38.0817
vrf_top,setup_slack_ns,0.031028
vrf_top,synth_cells,11045
vrf_top,timed_endpoints,12707
vrf_top,wire_length_um,323546
