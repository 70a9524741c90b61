name,figure,value
gpf_slice,bench_gathers_per_cycle,16
gpf_slice,bench_idle_begin_ns,5532.35
gpf_slice,bench_idle_end_ns,6124.76
gpf_slice,bench_idle_start_ns,5578.76
gpf_slice,bench_interleave_gathers_per_cycle,16
gpf_slice,bench_lanes,4
gpf_slice,bench_load_begin_ns,135.135
gpf_slice,bench_load_end_ns,2026.57
gpf_slice,bench_load_start_ns,661.57
gpf_slice,bench_offset_to_edge_cycles,9
gpf_slice,bench_random_gathers_per_cycle,1.41
gpf_slice,cell_area_um2,20731
gpf_slice,core_area_um2,35259.6
gpf_slice,die_area_um2,35719.8
gpf_slice,excepted_endpoints,8
gpf_slice,exceptions,2
gpf_slice,hold_slack_ns,0.006915
gpf_slice,period_ns,0.909
gpf_slice,power_mw,79.2873
gpf_slice,setup_slack_ns,0.042668
gpf_slice,synth_cells,114265
gpf_slice,timed_endpoints,136638
gpf_slice,wire_length_um,986150
gpf_top,bench_gathers_per_cycle,16
gpf_top,bench_idle_begin_ns,5532.35
gpf_top,bench_idle_end_ns,6124.76
gpf_top,bench_idle_start_ns,5578.76
gpf_top,bench_interleave_gathers_per_cycle,16
gpf_top,bench_lanes,4
gpf_top,bench_load_begin_ns,135.135
gpf_top,bench_load_end_ns,2026.57
gpf_top,bench_load_start_ns,661.57
gpf_top,bench_offset_to_edge_cycles,9
gpf_top,bench_random_gathers_per_cycle,1.41
gpf_top,cell_area_um2,8321.87
gpf_top,core_area_um2,183235
gpf_top,die_area_um2,184187
gpf_top,excepted_endpoints,19154
gpf_top,exceptions,19
gpf_top,hold_slack_ns,0.009749
gpf_top,lookups_per_lane_cycle,1
gpf_top,max_delays_ns,13.409
gpf_top,period_ns,0.909
gpf_top,power_mw,23.1835
gpf_top,setup_slack_ns,-0.006218
gpf_top,synth_cells,36331
gpf_top,timed_endpoints,57756
gpf_top,wire_length_um,692577
