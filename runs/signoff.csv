name,figure,value
ipr,bench_cycles_per_4x4,2
ipr,bench_lanes,8
ipr,bench_loop_cycles,11
ipr,bench_samples_per_cycle,7.765
ipr,bench_steady_end_ns,38813.9
ipr,bench_steady_start_ns,4714.6
ipr,peak_4x4_lane_cycles,16
ipr,sustained_samples_per_cycle_per_lane,0.970625
