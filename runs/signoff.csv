name,figure,value
wigton_pre,bench_arbitration_max_count_cycles,42
wigton_pre,bench_counts_per_cycle,1.997
wigton_pre,bench_descriptors_per_cycle,2
wigton_pre,bench_far_bank_latency_cycles,7
wigton_pre,bench_hot_group_replicas_per_cycle,4
wigton_pre,bench_max_overrun_replicas,2
wigton_pre,bench_replicas_per_cycle,4
wigton_pre,bench_traffic_end_ns,5964.9
wigton_pre,bench_traffic_start_ns,3136.4
wigton_pre,bench_transfer_cycles,55
wigton_pre,bench_urgent_backlog_light_done_cycles,156
wigton_pre,bench_urgent_pair_light_done_cycles,118
wigton_pre,bench_urgent_toggle_light_done_cycles,19
wigton_pre,bench_walker0_1group_nodes_per_cycle,1
wigton_pre,bench_walker0_4group_nodes_per_cycle,1
wigton_pre,bench_walker1_1group_nodes_per_cycle,1
wigton_pre,bench_walker1_4group_nodes_per_cycle,1
wigton_pre,bench_walker2_1group_nodes_per_cycle,1
wigton_pre,bench_walker2_4group_nodes_per_cycle,1
wigton_pre,bench_walker3_1group_nodes_per_cycle,1
wigton_pre,bench_walker3_4group_nodes_per_cycle,1
wigton_pre,cell_area_um2,22965
wigton_pre,core_area_um2,61222
wigton_pre,die_area_um2,63508.1
wigton_pre,excepted_endpoints,360
wigton_pre,exceptions,17
wigton_pre,hold_slack_ns,0.007883
wigton_pre,max_delays_ns,0.943
wigton_pre,period_ns,0.943
wigton_pre,power_mw,160.774
wigton_pre,setup_slack_ns,0.011258
wigton_pre,synth_cells,121639
wigton_pre,timed_endpoints,152765
wigton_pre,wire_length_um,1.06224e+06
