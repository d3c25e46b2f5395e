name,figure,value
vrf_slice,bench_ops_per_cycle,3
vrf_slice,bench_permute_latency,6
vrf_slice,bench_retry_latency,2
vrf_slice,cell_area_um2,2744.55
vrf_slice,core_area_um2,5393.43
vrf_slice,die_area_um2,5715.36
vrf_slice,excepted_endpoints,0
vrf_slice,exceptions,3
vrf_slice,hold_slack_ns,0.012971
vrf_slice,period_ns,0.8333
vrf_slice,power_mw,3.04951
vrf_slice,setup_slack_ns,0.129723
vrf_slice,synth_cells,13320
vrf_slice,timed_endpoints,18762
vrf_slice,wire_length_um,122578
vrf_slice_1300,bench_ops_per_cycle,3
vrf_slice_1300,bench_permute_latency,6
vrf_slice_1300,bench_retry_latency,2
vrf_slice_1300,cell_area_um2,2744.55
vrf_slice_1300,core_area_um2,5393.43
vrf_slice_1300,die_area_um2,5715.36
vrf_slice_1300,excepted_endpoints,0
vrf_slice_1300,exceptions,3
vrf_slice_1300,hold_slack_ns,0.012971
vrf_slice_1300,period_ns,0.7692
vrf_slice_1300,power_mw,3.30568
vrf_slice_1300,setup_slack_ns,0.065623
vrf_slice_1300,synth_cells,13320
vrf_slice_1300,timed_endpoints,18762
vrf_slice_1300,wire_length_um,122578
vrf_top,bench_ops_per_cycle,3
vrf_top,bench_permute_latency,6
vrf_top,bench_retry_latency,2
vrf_top,cell_area_um2,2836.55
vrf_top,core_area_um2,81112.2
vrf_top,die_area_um2,81112.2
vrf_top,excepted_endpoints,484
vrf_top,exceptions,9
vrf_top,hold_slack_ns,0.006844
vrf_top,max_delays_ns,0.8333
vrf_top,period_ns,0.8333
vrf_top,power_mw,37.2572
vrf_top,setup_slack_ns,0.047462
vrf_top,synth_cells,11365
vrf_top,timed_endpoints,12707
vrf_top,wire_length_um,328005
vrf_top_1300,bench_ops_per_cycle,3
vrf_top_1300,bench_permute_latency,6
vrf_top_1300,bench_retry_latency,2
vrf_top_1300,cell_area_um2,2836.55
vrf_top_1300,core_area_um2,81112.2
vrf_top_1300,die_area_um2,81112.2
vrf_top_1300,excepted_endpoints,484
vrf_top_1300,exceptions,9
vrf_top_1300,hold_slack_ns,0.006844
vrf_top_1300,max_delays_ns,0.7692
vrf_top_1300,period_ns,0.7692
vrf_top_1300,power_mw,40.3751
vrf_top_1300,setup_slack_ns,0.015762
vrf_top_1300,synth_cells,11365
vrf_top_1300,timed_endpoints,12707
vrf_top_1300,wire_length_um,328005
