name,figure,value
dlf_top,bench_burst_16_runs_8_cycles,238
dlf_top,bench_burst_16_runs_random_1_cycles,238
dlf_top,bench_burst_16_runs_random_2_cycles,238
dlf_top,bench_burst_16_runs_random_3_cycles,238
dlf_top,bench_burst_16_runs_random_4_cycles,238
dlf_top,bench_burst_8_runs_12_cycles,238
dlf_top,bench_burst_8_runs_8_cycles,238
dlf_top,bench_burst_8_runs_random_1_cycles,238
dlf_top,bench_burst_8_runs_random_2_cycles,238
dlf_top,bench_burst_lane_1_cycles,238
dlf_top,bench_burst_lane_2_cycles,238
dlf_top,bench_burst_lane_3_cycles,238
dlf_top,bench_merge_rate_pct,100
dlf_top,bench_one_lane_16_runs_cycles,238
dlf_top,bench_one_lane_1_runs_cycles,238
dlf_top,bench_one_lane_4_runs_cycles,238
dlf_top,bench_one_lane_8_runs_cycles,238
dlf_top,bench_shared_bins_4_cycles,238
dlf_top,bench_shared_bins_6_cycles,238
dlf_top,bench_shared_bins_random_1_cycles,238
dlf_top,bench_shared_bins_random_2_cycles,238
dlf_top,bench_shared_bins_random_3_cycles,238
dlf_top,bench_shared_bins_random_4_cycles,238
dlf_top,bench_small_tile_rate_pct,100
dlf_top,bench_tile_latency_cycles,14
dlf_top,bench_tile_pair_16_16_cycles,358
dlf_top,bench_tile_pair_16_1_cycles,358
dlf_top,bench_tile_pair_16_4_cycles,358
dlf_top,bench_tile_pair_1_16_cycles,358
dlf_top,bench_tile_pair_1_16_lane_1_cycles,358
dlf_top,bench_tile_pair_1_16_lane_2_cycles,358
dlf_top,bench_tile_pair_1_16_lane_3_cycles,358
dlf_top,bench_tile_pair_1_8_draw_1_cycles,358
dlf_top,bench_tile_pair_1_8_draw_2_cycles,358
dlf_top,bench_tile_pair_2_16_draw_3_cycles,358
dlf_top,bench_tile_pair_8_16_cycles,358
dlf_top,cell_area_um2,1.0859e+06
dlf_top,core_area_um2,6.52768e+06
dlf_top,die_area_um2,6.5855e+06
dlf_top,excepted_endpoints,5448
dlf_top,exceptions,12
dlf_top,hold_slack_ns,0.125514
dlf_top,max_delays_ns,50
dlf_top,period_ns,10
dlf_top,power_mw,142.784
dlf_top,setup_slack_ns,0.622806
dlf_top,synth_cells,76064
dlf_top,timed_endpoints,72174
dlf_top,wire_length_um,7.01123e+06
dlf_top_compact,bench_burst_16_runs_8_cycles,238
dlf_top_compact,bench_burst_16_runs_random_1_cycles,238
dlf_top_compact,bench_burst_16_runs_random_2_cycles,238
dlf_top_compact,bench_burst_16_runs_random_3_cycles,238
dlf_top_compact,bench_burst_16_runs_random_4_cycles,238
dlf_top_compact,bench_burst_8_runs_12_cycles,238
dlf_top_compact,bench_burst_8_runs_8_cycles,238
dlf_top_compact,bench_burst_8_runs_random_1_cycles,238
dlf_top_compact,bench_burst_8_runs_random_2_cycles,238
dlf_top_compact,bench_burst_lane_1_cycles,238
dlf_top_compact,bench_burst_lane_2_cycles,238
dlf_top_compact,bench_burst_lane_3_cycles,238
dlf_top_compact,bench_merge_rate_pct,100
dlf_top_compact,bench_one_lane_16_runs_cycles,238
dlf_top_compact,bench_one_lane_1_runs_cycles,238
dlf_top_compact,bench_one_lane_4_runs_cycles,238
dlf_top_compact,bench_one_lane_8_runs_cycles,238
dlf_top_compact,bench_shared_bins_4_cycles,238
dlf_top_compact,bench_shared_bins_6_cycles,238
dlf_top_compact,bench_shared_bins_random_1_cycles,238
dlf_top_compact,bench_shared_bins_random_2_cycles,238
dlf_top_compact,bench_shared_bins_random_3_cycles,238
dlf_top_compact,bench_shared_bins_random_4_cycles,238
dlf_top_compact,bench_small_tile_rate_pct,100
dlf_top_compact,bench_tile_latency_cycles,14
dlf_top_compact,bench_tile_pair_16_16_cycles,358
dlf_top_compact,bench_tile_pair_16_1_cycles,358
dlf_top_compact,bench_tile_pair_16_4_cycles,358
dlf_top_compact,bench_tile_pair_1_16_cycles,358
dlf_top_compact,bench_tile_pair_1_16_lane_1_cycles,358
dlf_top_compact,bench_tile_pair_1_16_lane_2_cycles,358
dlf_top_compact,bench_tile_pair_1_16_lane_3_cycles,358
dlf_top_compact,bench_tile_pair_1_8_draw_1_cycles,358
dlf_top_compact,bench_tile_pair_1_8_draw_2_cycles,358
dlf_top_compact,bench_tile_pair_2_16_draw_3_cycles,358
dlf_top_compact,bench_tile_pair_8_16_cycles,358
dlf_top_compact,cell_area_um2,1.06888e+06
dlf_top_compact,core_area_um2,5.45985e+06
dlf_top_compact,die_area_um2,5.5165e+06
dlf_top_compact,excepted_endpoints,5458
dlf_top_compact,exceptions,12
dlf_top_compact,hold_slack_ns,0.084763
dlf_top_compact,max_delays_ns,50
dlf_top_compact,period_ns,10
dlf_top_compact,power_mw,140.306
dlf_top_compact,setup_slack_ns,0.34826
dlf_top_compact,synth_cells,76064
dlf_top_compact,timed_endpoints,72003
dlf_top_compact,wire_length_um,6.68979e+06
