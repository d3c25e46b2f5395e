name,figure,value
vrf_slice,bench_ops_per_cycle,3
vrf_slice,bench_permute_latency,6
vrf_slice,bench_retry_latency,2
vrf_slice,cell_area_um2,2723.92
vrf_slice,core_area_um2,5393.43
vrf_slice,die_area_um2,5715.36
vrf_slice,excepted_endpoints,0
vrf_slice,exceptions,3
vrf_slice,hold_slack_ns,0.009577
vrf_slice,period_ns,0.8333
vrf_slice,power_mw,2.98269
vrf_slice,setup_slack_ns,0.114434
vrf_slice,synth_cells,13320
vrf_slice,timed_endpoints,18762
vrf_slice,wire_length_um,122571
vrf_slice_1300,bench_ops_per_cycle,3
vrf_slice_1300,bench_permute_latency,6
vrf_slice_1300,bench_retry_latency,2
vrf_slice_1300,cell_area_um2,2723.92
vrf_slice_1300,core_area_um2,5393.43
vrf_slice_1300,die_area_um2,5715.36
vrf_slice_1300,excepted_endpoints,0
vrf_slice_1300,exceptions,3
vrf_slice_1300,hold_slack_ns,0.009577
vrf_slice_1300,period_ns,0.7692
vrf_slice_1300,power_mw,3.23319
vrf_slice_1300,setup_slack_ns,0.050334
vrf_slice_1300,synth_cells,13320
vrf_slice_1300,timed_endpoints,18762
vrf_slice_1300,wire_length_um,122571
vrf_top,bench_ops_per_cycle,3
vrf_top,bench_permute_latency,6
vrf_top,bench_retry_latency,2
vrf_top,cell_area_um2,2825.08
vrf_top,core_area_um2,81112.2
vrf_top,die_area_um2,81112.2
vrf_top,excepted_endpoints,484
vrf_top,exceptions,9
vrf_top,hold_slack_ns,0.004702
vrf_top,max_delays_ns,0.8333
vrf_top,own_power_mw,12.6986
vrf_top,period_ns,0.8333
vrf_top,power_mw,36.5601
vrf_top,setup_slack_ns,0.064345
vrf_top,synth_cells,11365
vrf_top,timed_endpoints,12707
vrf_top,wire_length_um,318453
vrf_top_1300,bench_ops_per_cycle,3
vrf_top_1300,bench_permute_latency,6
vrf_top_1300,bench_retry_latency,2
vrf_top_1300,cell_area_um2,2825.08
vrf_top_1300,core_area_um2,81112.2
vrf_top_1300,die_area_um2,81112.2
vrf_top_1300,excepted_endpoints,484
vrf_top_1300,exceptions,9
vrf_top_1300,hold_slack_ns,0.004702
vrf_top_1300,max_delays_ns,0.7692
vrf_top_1300,own_power_mw,13.7583
vrf_top_1300,period_ns,0.7692
vrf_top_1300,power_mw,39.6238
vrf_top_1300,setup_slack_ns,0.025059
vrf_top_1300,synth_cells,11365
vrf_top_1300,timed_endpoints,12707
vrf_top_1300,wire_length_um,318453
