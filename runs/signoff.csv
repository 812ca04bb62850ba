name,figure,value
fsync_slice,bench_confirm_cycles,1655
fsync_slice,bench_search_cycles,32909
fsync_slice,bench_throughput_gbps,288.003
fsync_slice,cell_area_um2,5207.6
fsync_slice,core_area_um2,16601.7
fsync_slice,die_area_um2,16886.3
fsync_slice,excepted_endpoints,0
fsync_slice,exceptions,3
fsync_slice,hold_slack_ns,0.006635
fsync_slice,period_ns,0.88888
fsync_slice,power_mw,40.9441
fsync_slice,setup_slack_ns,0.223846
fsync_slice,synth_cells,29170
fsync_slice,timed_endpoints,28428
fsync_slice,wire_length_um,211748
fsync_top,bench_confirm_cycles,1655
fsync_top,bench_search_cycles,32909
fsync_top,bench_throughput_gbps,288.003
fsync_top,cell_area_um2,2478.44
fsync_top,core_area_um2,85097.2
fsync_top,die_area_um2,85732.4
fsync_top,excepted_endpoints,0
fsync_top,exceptions,3
fsync_top,hold_slack_ns,0.009663
fsync_top,period_ns,0.88888
fsync_top,power_mw,199.704
fsync_top,setup_slack_ns,0.11519
fsync_top,synth_cells,10579
fsync_top,timed_endpoints,19220
fsync_top,wire_length_um,234264
