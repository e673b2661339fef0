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
