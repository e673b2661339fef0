name,figure,value
dlf_top,bench_merge_rate_pct,100
dlf_top,bench_one_lane_16_runs_cycles,238
dlf_top,bench_one_lane_1_runs_cycles,238
dlf_top,bench_one_lane_4_runs_cycles,238
dlf_top,bench_one_lane_8_runs_cycles,238
dlf_top,bench_small_tile_rate_pct,100
dlf_top,bench_tile_latency_cycles,14
dlf_top,cell_area_um2,1.00639e+06
dlf_top,core_area_um2,6.52768e+06
dlf_top,die_area_um2,6.5855e+06
dlf_top,excepted_endpoints,4448
dlf_top,exceptions,12
dlf_top,hold_slack_ns,0.106885
dlf_top,max_delays_ns,50
dlf_top,period_ns,10
dlf_top,power_mw,136.015
dlf_top,setup_slack_ns,0.503404
dlf_top,synth_cells,72310
dlf_top,timed_endpoints,69550
dlf_top,wire_length_um,5.80416e+06
dlf_top_compact,bench_merge_rate_pct,100
dlf_top_compact,bench_one_lane_16_runs_cycles,238
dlf_top_compact,bench_one_lane_1_runs_cycles,238
dlf_top_compact,bench_one_lane_4_runs_cycles,238
dlf_top_compact,bench_one_lane_8_runs_cycles,238
dlf_top_compact,bench_small_tile_rate_pct,100
dlf_top_compact,bench_tile_latency_cycles,14
dlf_top_compact,cell_area_um2,1.03318e+06
dlf_top_compact,core_area_um2,5.45985e+06
dlf_top_compact,die_area_um2,5.5165e+06
dlf_top_compact,excepted_endpoints,4452
dlf_top_compact,exceptions,12
dlf_top_compact,hold_slack_ns,0.094192
dlf_top_compact,max_delays_ns,50
dlf_top_compact,period_ns,10
dlf_top_compact,power_mw,137.322
dlf_top_compact,setup_slack_ns,0.481184
dlf_top_compact,synth_cells,72310
dlf_top_compact,timed_endpoints,70038
dlf_top_compact,wire_length_um,6.39825e+06
