name,figure,value
fsync_slice_1250,bench_confirm_cycles,1655
fsync_slice_1250,bench_search_cycles,32909
fsync_slice_1250,bench_throughput_gbps,320
fsync_slice_1250,cell_area_um2,5230.94
fsync_slice_1250,core_area_um2,16601.7
fsync_slice_1250,die_area_um2,16886.3
fsync_slice_1250,excepted_endpoints,0
fsync_slice_1250,exceptions,3
fsync_slice_1250,hold_slack_ns,0.008618
fsync_slice_1250,period_ns,0.8
fsync_slice_1250,power_mw,38.697
fsync_slice_1250,setup_slack_ns,0.069373
fsync_slice_1250,synth_cells,29159
fsync_slice_1250,timed_endpoints,28440
fsync_slice_1250,wire_length_um,211497
fsync_top_1250,bench_confirm_cycles,1655
fsync_top_1250,bench_search_cycles,32909
fsync_top_1250,bench_throughput_gbps,320
fsync_top_1250,cell_area_um2,2496.04
fsync_top_1250,core_area_um2,85097.2
fsync_top_1250,die_area_um2,85732.4
fsync_top_1250,excepted_endpoints,0
fsync_top_1250,exceptions,3
fsync_top_1250,hold_slack_ns,0.009419
fsync_top_1250,period_ns,0.8
fsync_top_1250,power_mw,178.487
fsync_top_1250,setup_slack_ns,0.063185
fsync_top_1250,synth_cells,10639
fsync_top_1250,timed_endpoints,19235
fsync_top_1250,wire_length_um,235597
