name,figure,value
castro_cce,bench_cycles,18165
castro_cce,bench_lanes,8
castro_cce,bench_latency_cycles,30
castro_cce,bench_spans_per_kcycle,940
castro_cce,bench_steady_from_ns,4058
castro_cce,bench_steady_to_ns,16380
castro_cce,bench_stress_spans_per_kcycle,953
castro_cce,latency_over_limit_cycles,-2
castro_cce,throughput_of_lane_rate,0.94
