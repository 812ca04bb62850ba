name,figure,value
fsync_slice,bench_confirm_cycles,1655
fsync_slice,bench_search_cycles,32909
fsync_slice,bench_throughput_gbps,288.003
fsync_slice,cell_area_um2,5162.22
fsync_slice,core_area_um2,16601.7
fsync_slice,die_area_um2,16886.3
fsync_slice,excepted_endpoints,0
fsync_slice,exceptions,4
fsync_slice,hold_slack_ns,0.006897
fsync_slice,period_ns,0.88888
fsync_slice,power_mw,40.9053
fsync_slice,setup_slack_ns,0.20899
fsync_slice,synth_cells,29170
fsync_slice,timed_endpoints,22902
fsync_slice,wire_length_um,212538
fsync_top,bench_confirm_cycles,1655
fsync_top,bench_search_cycles,32909
fsync_top,bench_throughput_gbps,288.003
fsync_top,cell_area_um2,2413.56
fsync_top,core_area_um2,85097.2
fsync_top,die_area_um2,85732.4
fsync_top,excepted_endpoints,0
fsync_top,exceptions,4
fsync_top,hold_slack_ns,0.008123
fsync_top,period_ns,0.88888
fsync_top,power_mw,199.458
fsync_top,setup_slack_ns,0.11201
fsync_top,synth_cells,10404
fsync_top,timed_endpoints,16000
fsync_top,wire_length_um,232312
fsync_top-eco1,bench_confirm_cycles,1655
fsync_top-eco1,bench_search_cycles,32909
fsync_top-eco1,bench_throughput_gbps,288.003
fsync_top-eco1,cell_area_um2,2462.15
fsync_top-eco1,core_area_um2,85097.2
fsync_top-eco1,die_area_um2,85732.4
fsync_top-eco1,excepted_endpoints,0
fsync_top-eco1,exceptions,4
fsync_top-eco1,hold_slack_ns,0.008123
fsync_top-eco1,period_ns,0.88888
fsync_top-eco1,power_mw,199.482
fsync_top-eco1,setup_slack_ns,0.112752
fsync_top-eco1,synth_cells,10580
fsync_top-eco1,timed_endpoints,16008
fsync_top-eco1,wire_length_um,237139
