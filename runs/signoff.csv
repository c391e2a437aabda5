name,figure,value
ipr,bench_cycles_per_4x4,2
ipr,bench_lanes,8
ipr,bench_loop_cycles,11
ipr,bench_samples_per_cycle,7.765
ipr,bench_steady_end_ns,38813.9
ipr,bench_steady_start_ns,4714.6
ipr,cell_area_um2,10883.4
ipr,core_area_um2,32640.5
ipr,die_area_um2,34264.2
ipr,die_aspect_ratio,1.58824
ipr,excepted_endpoints,3488
ipr,exceptions,16
ipr,hold_slack_ns,0.006692
ipr,max_delays_ns,0.84
ipr,peak_4x4_lane_cycles,16
ipr,period_ns,0.84175
ipr,power_mw,60.0935
ipr,setup_slack_ns,0.006983
ipr,sustained_samples_per_cycle_per_lane,0.970625
ipr,synth_cells,65448
ipr,timed_endpoints,55754
ipr,wire_length_um,585918
