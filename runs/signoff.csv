name,figure,value
pdcp_delivery,bench_cycles,20876
pdcp_delivery,bench_gdesc_per_s,1.7007
pdcp_delivery,bench_interleaved_park_rate,1.008
pdcp_delivery,bench_latency_cycles,11
pdcp_delivery,bench_swapped_pair_rate,0.865
pdcp_delivery,bench_swapped_pair_rate_aligned,0.877
pdcp_delivery,bench_swapped_pair_rate_bursts,0.948
pdcp_delivery,bench_swapped_pair_rate_mod16,0.871
pdcp_delivery,bench_swapped_pair_rate_windows,0.855
pdcp_delivery,bench_swapped_pair_rate_zero,0.879
pdcp_delivery,cell_area_um2,5308.9
pdcp_delivery,core_area_um2,14179.7
pdcp_delivery,die_area_um2,15228.5
pdcp_delivery,excepted_endpoints,6
pdcp_delivery,exceptions,5
pdcp_delivery,hold_slack_ns,0.003907
pdcp_delivery,max_delays_ns,1.176
pdcp_delivery,period_ns,1.176
pdcp_delivery,power_mw,69.1756
pdcp_delivery,setup_slack_ns,0.045117
pdcp_delivery,synth_cells,30313
pdcp_delivery,timed_endpoints,38771
pdcp_delivery,wire_length_um,273848
pdcp_delivery_revb,bench_cycles,20876
pdcp_delivery_revb,bench_gdesc_per_s,1.7007
pdcp_delivery_revb,bench_interleaved_park_rate,1.008
pdcp_delivery_revb,bench_latency_cycles,11
pdcp_delivery_revb,bench_swapped_pair_rate,0.865
pdcp_delivery_revb,bench_swapped_pair_rate_aligned,0.816
pdcp_delivery_revb,bench_swapped_pair_rate_bursts,0.843
pdcp_delivery_revb,bench_swapped_pair_rate_mod16,0.82
pdcp_delivery_revb,bench_swapped_pair_rate_windows,0.792
pdcp_delivery_revb,bench_swapped_pair_rate_zero,0.82
pdcp_delivery_revb,cell_area_um2,5319.56
pdcp_delivery_revb,core_area_um2,14179.7
pdcp_delivery_revb,die_area_um2,15228.5
pdcp_delivery_revb,excepted_endpoints,6
pdcp_delivery_revb,exceptions,5
pdcp_delivery_revb,hold_slack_ns,0.003847
pdcp_delivery_revb,max_delays_ns,1.176
pdcp_delivery_revb,period_ns,1.176
pdcp_delivery_revb,power_mw,69.1901
pdcp_delivery_revb,setup_slack_ns,0.027282
pdcp_delivery_revb,synth_cells,30484
pdcp_delivery_revb,timed_endpoints,38816
pdcp_delivery_revb,wire_length_um,275512
pdcp_lane,bench_cycles,20876
pdcp_lane,bench_gdesc_per_s,1.7007
pdcp_lane,bench_interleaved_park_rate,1.008
pdcp_lane,bench_latency_cycles,11
pdcp_lane,bench_swapped_pair_rate,0.865
pdcp_lane,bench_swapped_pair_rate_aligned,0.877
pdcp_lane,bench_swapped_pair_rate_bursts,0.948
pdcp_lane,bench_swapped_pair_rate_mod16,0.871
pdcp_lane,bench_swapped_pair_rate_windows,0.855
pdcp_lane,bench_swapped_pair_rate_zero,0.879
pdcp_lane,cell_area_um2,8067.49
pdcp_lane,core_area_um2,23402.6
pdcp_lane,die_area_um2,24746.3
pdcp_lane,excepted_endpoints,6
pdcp_lane,exceptions,5
pdcp_lane,hold_slack_ns,0.008656
pdcp_lane,max_delays_ns,1.176
pdcp_lane,period_ns,1.176
pdcp_lane,power_mw,81.4493
pdcp_lane,setup_slack_ns,0.052544
pdcp_lane,synth_cells,44065
pdcp_lane,timed_endpoints,49590
pdcp_lane,wire_length_um,587090
pdcp_lane_revb,bench_cycles,20876
pdcp_lane_revb,bench_gdesc_per_s,1.7007
pdcp_lane_revb,bench_interleaved_park_rate,1.008
pdcp_lane_revb,bench_latency_cycles,11
pdcp_lane_revb,bench_swapped_pair_rate,0.865
pdcp_lane_revb,bench_swapped_pair_rate_aligned,0.816
pdcp_lane_revb,bench_swapped_pair_rate_bursts,0.843
pdcp_lane_revb,bench_swapped_pair_rate_mod16,0.82
pdcp_lane_revb,bench_swapped_pair_rate_windows,0.792
pdcp_lane_revb,bench_swapped_pair_rate_zero,0.82
pdcp_lane_revb,cell_area_um2,8071.74
pdcp_lane_revb,core_area_um2,23402.6
pdcp_lane_revb,die_area_um2,24746.3
pdcp_lane_revb,excepted_endpoints,6
pdcp_lane_revb,exceptions,5
pdcp_lane_revb,hold_slack_ns,0.008656
pdcp_lane_revb,max_delays_ns,1.176
pdcp_lane_revb,period_ns,1.176
pdcp_lane_revb,power_mw,81.4539
pdcp_lane_revb,setup_slack_ns,0.031847
pdcp_lane_revb,synth_cells,43313
pdcp_lane_revb,timed_endpoints,49590
pdcp_lane_revb,wire_length_um,588492
pdcp_top,bench_cycles,20876
pdcp_top,bench_gdesc_per_s,1.7007
pdcp_top,bench_interleaved_park_rate,1.008
pdcp_top,bench_latency_cycles,11
pdcp_top,bench_swapped_pair_rate,0.865
pdcp_top,bench_swapped_pair_rate_aligned,0.877
pdcp_top,bench_swapped_pair_rate_bursts,0.948
pdcp_top,bench_swapped_pair_rate_mod16,0.871
pdcp_top,bench_swapped_pair_rate_windows,0.855
pdcp_top,bench_swapped_pair_rate_zero,0.879
pdcp_top,cell_area_um2,2208.04
pdcp_top,core_area_um2,158164
pdcp_top,die_area_um2,161691
pdcp_top,excepted_endpoints,42
pdcp_top,exceptions,11
pdcp_top,hold_slack_ns,0.019161
pdcp_top,max_delays_ns,1.176
pdcp_top,period_ns,1.176
pdcp_top,power_mw,400.544
pdcp_top,setup_slack_ns,0.071827
pdcp_top,synth_cells,8424
pdcp_top,timed_endpoints,16811
pdcp_top,wire_length_um,322401
pdcp_top_revb,bench_cycles,20876
pdcp_top_revb,bench_gdesc_per_s,1.7007
pdcp_top_revb,bench_interleaved_park_rate,1.008
pdcp_top_revb,bench_latency_cycles,11
pdcp_top_revb,bench_swapped_pair_rate,0.865
pdcp_top_revb,bench_swapped_pair_rate_aligned,0.816
pdcp_top_revb,bench_swapped_pair_rate_bursts,0.843
pdcp_top_revb,bench_swapped_pair_rate_mod16,0.82
pdcp_top_revb,bench_swapped_pair_rate_windows,0.792
pdcp_top_revb,bench_swapped_pair_rate_zero,0.82
pdcp_top_revb,cell_area_um2,2208.04
pdcp_top_revb,core_area_um2,158164
pdcp_top_revb,die_area_um2,161691
pdcp_top_revb,excepted_endpoints,42
pdcp_top_revb,exceptions,11
pdcp_top_revb,hold_slack_ns,0.019161
pdcp_top_revb,max_delays_ns,1.176
pdcp_top_revb,period_ns,1.176
pdcp_top_revb,power_mw,400.577
pdcp_top_revb,setup_slack_ns,0.071827
pdcp_top_revb,synth_cells,8424
pdcp_top_revb,timed_endpoints,16811
pdcp_top_revb,wire_length_um,322401
