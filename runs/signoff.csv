name,figure,value
gpf_slice,bench_attribute_switch_count,10
gpf_slice,bench_attribute_switch_exposed_s0,9
gpf_slice,bench_attribute_switch_exposed_s1,10
gpf_slice,bench_attribute_switch_exposed_s2,10
gpf_slice,bench_attribute_switch_exposed_s3,10
gpf_slice,bench_gathers_per_cycle,16
gpf_slice,bench_gathers_per_cycle_s0,4
gpf_slice,bench_gathers_per_cycle_s1,4
gpf_slice,bench_gathers_per_cycle_s2,4
gpf_slice,bench_gathers_per_cycle_s3,4
gpf_slice,bench_idle_begin_ns,5957.31
gpf_slice,bench_idle_end_ns,6549.73
gpf_slice,bench_idle_start_ns,6003.73
gpf_slice,bench_interleave_gathers_per_cycle,15.9938
gpf_slice,bench_lanes,4
gpf_slice,bench_load_begin_ns,135.135
gpf_slice,bench_load_end_ns,5207.02
gpf_slice,bench_load_start_ns,657.02
gpf_slice,bench_offset_to_edge_cycles,9
gpf_slice,bench_queue_hold_lanes_full,16
gpf_slice,bench_queue_hold_lead_cycles_min,157
gpf_slice,bench_random_gathers_per_cycle,1.40645
gpf_slice,cell_area_um2,20878.6
gpf_slice,core_area_um2,35259.6
gpf_slice,die_area_um2,35719.8
gpf_slice,excepted_endpoints,8
gpf_slice,exceptions,2
gpf_slice,hold_slack_ns,0.007556
gpf_slice,period_ns,0.909
gpf_slice,power_mw,74.1846
gpf_slice,setup_slack_ns,0.034373
gpf_slice,synth_cells,117483
gpf_slice,timed_endpoints,136658
gpf_slice,wire_length_um,1.02094e+06
gpf_slice-eco,bench_attribute_switch_count,10
gpf_slice-eco,bench_attribute_switch_exposed_s0,9
gpf_slice-eco,bench_attribute_switch_exposed_s1,10
gpf_slice-eco,bench_attribute_switch_exposed_s2,10
gpf_slice-eco,bench_attribute_switch_exposed_s3,10
gpf_slice-eco,bench_gathers_per_cycle,16
gpf_slice-eco,bench_gathers_per_cycle_s0,4
gpf_slice-eco,bench_gathers_per_cycle_s1,4
gpf_slice-eco,bench_gathers_per_cycle_s2,4
gpf_slice-eco,bench_gathers_per_cycle_s3,4
gpf_slice-eco,bench_idle_begin_ns,5957.31
gpf_slice-eco,bench_idle_end_ns,6549.73
gpf_slice-eco,bench_idle_start_ns,6003.73
gpf_slice-eco,bench_interleave_gathers_per_cycle,15.9938
gpf_slice-eco,bench_lanes,4
gpf_slice-eco,bench_load_begin_ns,135.135
gpf_slice-eco,bench_load_end_ns,5207.02
gpf_slice-eco,bench_load_start_ns,657.02
gpf_slice-eco,bench_offset_to_edge_cycles,9
gpf_slice-eco,bench_queue_hold_lanes_full,16
gpf_slice-eco,bench_queue_hold_lead_cycles_min,157
gpf_slice-eco,bench_random_gathers_per_cycle,1.40645
gpf_slice-eco,cell_area_um2,20878.6
gpf_slice-eco,core_area_um2,35259.6
gpf_slice-eco,die_area_um2,35719.8
gpf_slice-eco,excepted_endpoints,8
gpf_slice-eco,exceptions,2
gpf_slice-eco,hold_slack_ns,0.006651
gpf_slice-eco,period_ns,0.909
gpf_slice-eco,power_mw,74.6941
gpf_slice-eco,setup_slack_ns,0.029895
gpf_slice-eco,synth_cells,117483
gpf_slice-eco,timed_endpoints,136658
gpf_slice-eco,wire_length_um,1.02094e+06
gpf_top,bench_attribute_switch_count,10
gpf_top,bench_attribute_switch_exposed_s0,9
gpf_top,bench_attribute_switch_exposed_s1,10
gpf_top,bench_attribute_switch_exposed_s2,10
gpf_top,bench_attribute_switch_exposed_s3,10
gpf_top,bench_gathers_per_cycle,16
gpf_top,bench_gathers_per_cycle_s0,4
gpf_top,bench_gathers_per_cycle_s1,4
gpf_top,bench_gathers_per_cycle_s2,4
gpf_top,bench_gathers_per_cycle_s3,4
gpf_top,bench_idle_begin_ns,5957.31
gpf_top,bench_idle_end_ns,6549.73
gpf_top,bench_idle_start_ns,6003.73
gpf_top,bench_interleave_gathers_per_cycle,15.9938
gpf_top,bench_lanes,4
gpf_top,bench_load_begin_ns,135.135
gpf_top,bench_load_end_ns,5207.02
gpf_top,bench_load_start_ns,657.02
gpf_top,bench_offset_to_edge_cycles,9
gpf_top,bench_queue_hold_lanes_full,16
gpf_top,bench_queue_hold_lead_cycles_min,157
gpf_top,bench_random_gathers_per_cycle,1.40645
gpf_top,cell_area_um2,8165.79
gpf_top,core_area_um2,183235
gpf_top,die_area_um2,184187
gpf_top,excepted_endpoints,19278
gpf_top,exceptions,19
gpf_top,hold_slack_ns,0.010354
gpf_top,lookups_per_lane_cycle,1
gpf_top,max_delays_ns,13.409
gpf_top,period_ns,0.909
gpf_top,power_mw,319.052
gpf_top,setup_slack_ns,0.008605
gpf_top,synth_cells,36135
gpf_top,timed_endpoints,58100
gpf_top,wire_length_um,680569
gpf_top-eco,bench_attribute_switch_count,10
gpf_top-eco,bench_attribute_switch_exposed_s0,9
gpf_top-eco,bench_attribute_switch_exposed_s1,10
gpf_top-eco,bench_attribute_switch_exposed_s2,10
gpf_top-eco,bench_attribute_switch_exposed_s3,10
gpf_top-eco,bench_gathers_per_cycle,16
gpf_top-eco,bench_gathers_per_cycle_s0,4
gpf_top-eco,bench_gathers_per_cycle_s1,4
gpf_top-eco,bench_gathers_per_cycle_s2,4
gpf_top-eco,bench_gathers_per_cycle_s3,4
gpf_top-eco,bench_idle_begin_ns,5957.31
gpf_top-eco,bench_idle_end_ns,6549.73
gpf_top-eco,bench_idle_start_ns,6003.73
gpf_top-eco,bench_interleave_gathers_per_cycle,15.9938
gpf_top-eco,bench_lanes,4
gpf_top-eco,bench_load_begin_ns,135.135
gpf_top-eco,bench_load_end_ns,5207.02
gpf_top-eco,bench_load_start_ns,657.02
gpf_top-eco,bench_offset_to_edge_cycles,9
gpf_top-eco,bench_queue_hold_lanes_full,16
gpf_top-eco,bench_queue_hold_lead_cycles_min,157
gpf_top-eco,bench_random_gathers_per_cycle,1.40645
gpf_top-eco,cell_area_um2,8165.79
gpf_top-eco,core_area_um2,183235
gpf_top-eco,die_area_um2,184187
gpf_top-eco,excepted_endpoints,19278
gpf_top-eco,exceptions,19
gpf_top-eco,hold_slack_ns,0.010797
gpf_top-eco,lookups_per_lane_cycle,1
gpf_top-eco,max_delays_ns,13.409
gpf_top-eco,period_ns,0.909
gpf_top-eco,power_mw,321.26
gpf_top-eco,setup_slack_ns,0.001658
gpf_top-eco,synth_cells,36135
gpf_top-eco,timed_endpoints,58100
gpf_top-eco,wire_length_um,680555
