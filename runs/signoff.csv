name,figure,value
castro_cce,bench_cycles,18308
castro_cce,bench_lanes,8
castro_cce,bench_latency_cycles,30
castro_cce,bench_spans_per_kcycle,940
castro_cce,bench_steady_from_ns,3786
castro_cce,bench_steady_to_ns,15154
castro_cce,bench_steering_last_accept,185
castro_cce,bench_steering_stalls,28
castro_cce,bench_stress_spans_per_kcycle,953
castro_cce,cell_area_um2,7995.19
castro_cce,core_area_um2,36532.1
castro_cce,die_area_um2,37550.4
castro_cce,excepted_endpoints,833
castro_cce,exceptions,19
castro_cce,hold_slack_ns,0.010804
castro_cce,latency_over_limit_cycles,-2
castro_cce,max_delays_ns,16.305
castro_cce,period_ns,0.87
castro_cce,power_mw,63.1852
castro_cce,setup_slack_ns,0.028196
castro_cce,synth_cells,39945
castro_cce,throughput_of_lane_rate,0.94
castro_cce,timed_endpoints,49494
castro_cce,wire_length_um,406385
castro_cce_eco1,bench_cycles,18195
castro_cce_eco1,bench_lanes,8
castro_cce_eco1,bench_latency_cycles,30
castro_cce_eco1,bench_spans_per_kcycle,940
castro_cce_eco1,bench_steady_from_ns,3753
castro_cce_eco1,bench_steady_to_ns,15121
castro_cce_eco1,bench_steering_last_accept,185
castro_cce_eco1,bench_steering_stalls,28
castro_cce_eco1,bench_stress_spans_per_kcycle,953
castro_cce_eco1,cell_area_um2,7892.11
castro_cce_eco1,core_area_um2,36532.1
castro_cce_eco1,die_area_um2,37550.4
castro_cce_eco1,excepted_endpoints,832
castro_cce_eco1,exceptions,18
castro_cce_eco1,hold_slack_ns,0.011853
castro_cce_eco1,latency_over_limit_cycles,-2
castro_cce_eco1,max_delays_ns,15.87
castro_cce_eco1,period_ns,0.87
castro_cce_eco1,power_mw,63.3384
castro_cce_eco1,setup_slack_ns,0.052467
castro_cce_eco1,synth_cells,39906
castro_cce_eco1,throughput_of_lane_rate,0.94
castro_cce_eco1,timed_endpoints,49290
castro_cce_eco1,wire_length_um,405470
castro_cce_eco2,bench_cycles,18308
castro_cce_eco2,bench_lanes,8
castro_cce_eco2,bench_latency_cycles,30
castro_cce_eco2,bench_spans_per_kcycle,940
castro_cce_eco2,bench_steady_from_ns,3786
castro_cce_eco2,bench_steady_to_ns,15154
castro_cce_eco2,bench_steering_last_accept,185
castro_cce_eco2,bench_steering_stalls,28
castro_cce_eco2,bench_stress_spans_per_kcycle,953
castro_cce_eco2,cell_area_um2,7995.19
castro_cce_eco2,core_area_um2,36532.1
castro_cce_eco2,die_area_um2,37550.4
castro_cce_eco2,excepted_endpoints,833
castro_cce_eco2,exceptions,19
castro_cce_eco2,hold_slack_ns,0.010624
castro_cce_eco2,latency_over_limit_cycles,-2
castro_cce_eco2,max_delays_ns,16.305
castro_cce_eco2,period_ns,0.87
castro_cce_eco2,power_mw,62.7033
castro_cce_eco2,setup_slack_ns,0.028161
castro_cce_eco2,synth_cells,40157
castro_cce_eco2,throughput_of_lane_rate,0.94
castro_cce_eco2,timed_endpoints,49494
castro_cce_eco2,wire_length_um,406573
castro_cce_ns,bench_cycles,18308
castro_cce_ns,bench_lanes,8
castro_cce_ns,bench_latency_cycles,30
castro_cce_ns,bench_spans_per_kcycle,940
castro_cce_ns,bench_steady_from_ns,3786
castro_cce_ns,bench_steady_to_ns,15154
castro_cce_ns,bench_steering_last_accept,185
castro_cce_ns,bench_steering_stalls,28
castro_cce_ns,bench_stress_spans_per_kcycle,953
castro_cce_ns,cell_area_um2,8113.17
castro_cce_ns,core_area_um2,36532.1
castro_cce_ns,die_area_um2,37550.4
castro_cce_ns,excepted_endpoints,833
castro_cce_ns,exceptions,19
castro_cce_ns,hold_slack_ns,0.011739
castro_cce_ns,latency_over_limit_cycles,-2
castro_cce_ns,max_delays_ns,16.305
castro_cce_ns,period_ns,0.87
castro_cce_ns,power_mw,62.2991
castro_cce_ns,setup_slack_ns,0.042765
castro_cce_ns,synth_cells,40157
castro_cce_ns,throughput_of_lane_rate,0.94
castro_cce_ns,timed_endpoints,49502
castro_cce_ns,wire_length_um,379887
castro_cce_wb,bench_cycles,18308
castro_cce_wb,bench_lanes,8
castro_cce_wb,bench_latency_cycles,30
castro_cce_wb,bench_spans_per_kcycle,940
castro_cce_wb,bench_steady_from_ns,3786
castro_cce_wb,bench_steady_to_ns,15154
castro_cce_wb,bench_steering_last_accept,185
castro_cce_wb,bench_steering_stalls,28
castro_cce_wb,bench_stress_spans_per_kcycle,953
castro_cce_wb,cell_area_um2,7976.35
castro_cce_wb,core_area_um2,36532.1
castro_cce_wb,die_area_um2,37550.4
castro_cce_wb,excepted_endpoints,833
castro_cce_wb,exceptions,19
castro_cce_wb,hold_slack_ns,0.012116
castro_cce_wb,latency_over_limit_cycles,-2
castro_cce_wb,max_delays_ns,16.305
castro_cce_wb,period_ns,0.87
castro_cce_wb,power_mw,56.5588
castro_cce_wb,setup_slack_ns,0.073264
castro_cce_wb,synth_cells,39959
castro_cce_wb,throughput_of_lane_rate,0.94
castro_cce_wb,timed_endpoints,49474
castro_cce_wb,wire_length_um,380037
