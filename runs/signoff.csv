name,figure,value
dlf_top,bench_merge_rate_pct,100
dlf_top,bench_small_tile_rate_pct,100
dlf_top,bench_tile_latency_cycles,14
dlf_top,cell_area_um2,889319
dlf_top,core_area_um2,6.52768e+06
dlf_top,die_area_um2,6.5855e+06
dlf_top,excepted_endpoints,4158
dlf_top,exceptions,12
dlf_top,hold_slack_ns,0.11912
dlf_top,max_delays_ns,50
dlf_top,period_ns,10
dlf_top,power_mw,148.112
dlf_top,setup_slack_ns,0.582379
dlf_top,synth_cells,65668
dlf_top,timed_endpoints,60163
dlf_top,wire_length_um,5.51035e+06
dlf_top_compact,bench_merge_rate_pct,100
dlf_top_compact,bench_small_tile_rate_pct,100
dlf_top_compact,bench_tile_latency_cycles,14
dlf_top_compact,cell_area_um2,907802
dlf_top_compact,core_area_um2,5.45985e+06
dlf_top_compact,die_area_um2,5.5165e+06
dlf_top_compact,excepted_endpoints,4156
dlf_top_compact,exceptions,12
dlf_top_compact,hold_slack_ns,0.138009
dlf_top_compact,max_delays_ns,50
dlf_top_compact,period_ns,10
dlf_top_compact,power_mw,147.184
dlf_top_compact,setup_slack_ns,0.577709
dlf_top_compact,synth_cells,65668
dlf_top_compact,timed_endpoints,60236
dlf_top_compact,wire_length_um,5.53655e+06
