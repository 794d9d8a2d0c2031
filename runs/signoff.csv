name,figure,value
canopus_ats,bench_beat_latency,21
canopus_ats,bench_bist_cycles,2661
canopus_ats,bench_cycles,7366
canopus_ats,bench_decode_wait_cycles,93
canopus_ats,bench_issue_cycles,2
canopus_ats,bench_lanes,4
canopus_ats,bench_row_cycles,32
canopus_ats,bench_window_end_ns,7118
canopus_ats,bench_window_start_ns,4915
canopus_ats,cell_area_um2,8924.86
canopus_ats,clock_latency_under_plan_ns,0.0240495
canopus_ats,clock_skew_under_plan_ns,0.020547
canopus_ats,core_area_um2,42297.1
canopus_ats,die_area_um2,43217.3
canopus_ats,excepted_endpoints,168
canopus_ats,exceptions,11
canopus_ats,grade_period_ns,0
canopus_ats,hold_over_floor_ns,0.002054
canopus_ats,hold_slack_ns,0.008054
canopus_ats,lane_cycles_per_row,128
canopus_ats,max_delays_ns,11.111
canopus_ats,period_ns,1.111
canopus_ats,port_skew_under_floor_ns,0.0446635
canopus_ats,power_mw,58.4655
canopus_ats,setup_over_floor_ns,0.064627
canopus_ats,setup_slack_ns,0.120227
canopus_ats,standard_cell_power_mw,24.9991
canopus_ats,synth_cells,54633
canopus_ats,timed_endpoints,44551
canopus_ats,wire_length_um,447114
canopus_ats_1000,bench_beat_latency,21
canopus_ats_1000,bench_bist_cycles,2661
canopus_ats_1000,bench_cycles,7366
canopus_ats_1000,bench_decode_wait_cycles,93
canopus_ats_1000,bench_issue_cycles,2
canopus_ats_1000,bench_lanes,4
canopus_ats_1000,bench_row_cycles,32
canopus_ats_1000,bench_window_end_ns,7118
canopus_ats_1000,bench_window_start_ns,4915
canopus_ats_1000,cell_area_um2,9065.09
canopus_ats_1000,clock_latency_under_plan_ns,0.0186502
canopus_ats_1000,clock_skew_under_plan_ns,0.018618
canopus_ats_1000,core_area_um2,42297.1
canopus_ats_1000,die_area_um2,43217.3
canopus_ats_1000,excepted_endpoints,168
canopus_ats_1000,exceptions,11
canopus_ats_1000,grade_period_ns,0
canopus_ats_1000,hold_over_floor_ns,0.002048
canopus_ats_1000,hold_slack_ns,0.008048
canopus_ats_1000,lane_cycles_per_row,128
canopus_ats_1000,max_delays_ns,11
canopus_ats_1000,period_ns,1
canopus_ats_1000,port_skew_under_floor_ns,0.0372428
canopus_ats_1000,power_mw,65.2098
canopus_ats_1000,setup_over_floor_ns,0.040655
canopus_ats_1000,setup_slack_ns,0.090655
canopus_ats_1000,standard_cell_power_mw,28.1924
canopus_ats_1000,synth_cells,55949
canopus_ats_1000,timed_endpoints,44551
canopus_ats_1000,wire_length_um,451160
canopus_ats_1000_change,bench_beat_latency,21
canopus_ats_1000_change,bench_bist_cycles,2655
canopus_ats_1000_change,bench_cycles,7393
canopus_ats_1000_change,bench_decode_wait_cycles,93
canopus_ats_1000_change,bench_issue_cycles,2
canopus_ats_1000_change,bench_lanes,4
canopus_ats_1000_change,bench_row_cycles,32
canopus_ats_1000_change,bench_window_end_ns,7118
canopus_ats_1000_change,bench_window_start_ns,4915
canopus_ats_1000_change,cell_area_um2,9065.09
canopus_ats_1000_change,clock_latency_under_plan_ns,0.0185714
canopus_ats_1000_change,clock_skew_under_plan_ns,0.018571
canopus_ats_1000_change,core_area_um2,42297.1
canopus_ats_1000_change,die_area_um2,43217.3
canopus_ats_1000_change,excepted_endpoints,172
canopus_ats_1000_change,exceptions,11
canopus_ats_1000_change,grade_period_ns,0
canopus_ats_1000_change,hold_over_floor_ns,0.002031
canopus_ats_1000_change,hold_slack_ns,0.008031
canopus_ats_1000_change,lane_cycles_per_row,128
canopus_ats_1000_change,max_delays_ns,11
canopus_ats_1000_change,period_ns,1
canopus_ats_1000_change,port_skew_under_floor_ns,0.0372246
canopus_ats_1000_change,power_mw,65.2172
canopus_ats_1000_change,setup_over_floor_ns,0.032268
canopus_ats_1000_change,setup_slack_ns,0.082268
canopus_ats_1000_change,standard_cell_power_mw,28.1993
canopus_ats_1000_change,synth_cells,56131
canopus_ats_1000_change,timed_endpoints,44559
canopus_ats_1000_change,wire_length_um,453455
canopus_ats_change,bench_beat_latency,21
canopus_ats_change,bench_bist_cycles,2655
canopus_ats_change,bench_cycles,7393
canopus_ats_change,bench_decode_wait_cycles,93
canopus_ats_change,bench_issue_cycles,2
canopus_ats_change,bench_lanes,4
canopus_ats_change,bench_row_cycles,32
canopus_ats_change,bench_window_end_ns,7118
canopus_ats_change,bench_window_start_ns,4915
canopus_ats_change,cell_area_um2,8924.86
canopus_ats_change,clock_latency_under_plan_ns,0.0239717
canopus_ats_change,clock_skew_under_plan_ns,0.020426
canopus_ats_change,core_area_um2,42297.1
canopus_ats_change,die_area_um2,43217.3
canopus_ats_change,excepted_endpoints,172
canopus_ats_change,exceptions,11
canopus_ats_change,grade_period_ns,0
canopus_ats_change,hold_over_floor_ns,0.002055
canopus_ats_change,hold_slack_ns,0.008055
canopus_ats_change,lane_cycles_per_row,128
canopus_ats_change,max_delays_ns,11.111
canopus_ats_change,period_ns,1.111
canopus_ats_change,port_skew_under_floor_ns,0.0445583
canopus_ats_change,power_mw,58.4716
canopus_ats_change,setup_over_floor_ns,0.064354
canopus_ats_change,setup_slack_ns,0.119954
canopus_ats_change,standard_cell_power_mw,25.0049
canopus_ats_change,synth_cells,54581
canopus_ats_change,timed_endpoints,44559
canopus_ats_change,wire_length_um,449430
