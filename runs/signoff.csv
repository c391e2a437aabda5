name,figure,value
ipr,bench_cycles_per_4x4,2
ipr,bench_lanes,8
ipr,bench_loop_cycles,11
ipr,bench_samples_per_cycle,7.765
ipr,bench_steady_end_ns,39583.3
ipr,bench_steady_start_ns,5484
ipr,cell_area_um2,11344.2
ipr,core_area_um2,31539.5
ipr,die_area_um2,33135.1
ipr,excepted_endpoints,4490
ipr,exceptions,16
ipr,hold_slack_ns,-0.020849
ipr,max_delays_ns,0.84
ipr,peak_4x4_lane_cycles,16
ipr,period_ns,0.84175
ipr,power_mw,58.3814
ipr,setup_slack_ns,-2.37847
ipr,sustained_samples_per_cycle_per_lane,0.970625
ipr,synth_cells,74238
ipr,timed_endpoints,51808
ipr,wire_length_um,568847
