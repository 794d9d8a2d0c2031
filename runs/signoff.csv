name,figure,value
canopus_ats,bench_beat_latency,21
canopus_ats,bench_bist_cycles,2655
canopus_ats,bench_cycles,7375
canopus_ats,bench_decode_wait_cycles,93
canopus_ats,bench_issue_cycles,2
canopus_ats,bench_lanes,4
canopus_ats,bench_row_cycles,32
canopus_ats,bench_window_end_ns,7118
canopus_ats,bench_window_start_ns,4915
canopus_ats,cell_area_um2,8250.85
canopus_ats,clock_latency_under_plan_ns,0.0140015
canopus_ats,clock_skew_under_plan_ns,0.015195
canopus_ats,core_area_um2,42297.1
canopus_ats,die_area_um2,43217.3
canopus_ats,excepted_endpoints,20786
canopus_ats,exceptions,10
canopus_ats,grade_period_ns,0
canopus_ats,hold_over_floor_ns,0.002084
canopus_ats,hold_slack_ns,0.008084
canopus_ats,lane_cycles_per_row,128
canopus_ats,max_delays_ns,11.111
canopus_ats,period_ns,1.111
canopus_ats,port_skew_under_floor_ns,0.0418195
canopus_ats,power_mw,55.4232
canopus_ats,setup_over_floor_ns,0.059532
canopus_ats,setup_slack_ns,0.115132
canopus_ats,standard_cell_power_mw,21.9565
canopus_ats,synth_cells,53291
canopus_ats,timed_endpoints,54906
canopus_ats,wire_length_um,429394
canopus_ats_1000,bench_beat_latency,21
canopus_ats_1000,bench_bist_cycles,2655
canopus_ats_1000,bench_cycles,7375
canopus_ats_1000,bench_decode_wait_cycles,93
canopus_ats_1000,bench_issue_cycles,2
canopus_ats_1000,bench_lanes,4
canopus_ats_1000,bench_row_cycles,32
canopus_ats_1000,bench_window_end_ns,7118
canopus_ats_1000,bench_window_start_ns,4915
canopus_ats_1000,cell_area_um2,8417.12
canopus_ats_1000,clock_latency_under_plan_ns,0.0201248
canopus_ats_1000,clock_skew_under_plan_ns,0.017299
canopus_ats_1000,core_area_um2,42297.1
canopus_ats_1000,die_area_um2,43217.3
canopus_ats_1000,excepted_endpoints,20786
canopus_ats_1000,exceptions,10
canopus_ats_1000,grade_period_ns,0
canopus_ats_1000,hold_over_floor_ns,0.002065
canopus_ats_1000,hold_slack_ns,0.008065
canopus_ats_1000,lane_cycles_per_row,128
canopus_ats_1000,max_delays_ns,11
canopus_ats_1000,period_ns,1
canopus_ats_1000,port_skew_under_floor_ns,0.0381408
canopus_ats_1000,power_mw,61.991
canopus_ats_1000,setup_over_floor_ns,0.050226
canopus_ats_1000,setup_slack_ns,0.100226
canopus_ats_1000,standard_cell_power_mw,24.9423
canopus_ats_1000,synth_cells,55355
canopus_ats_1000,timed_endpoints,54906
canopus_ats_1000,wire_length_um,439168
canopus_ats_compact,bench_beat_latency,21
canopus_ats_compact,bench_bist_cycles,2655
canopus_ats_compact,bench_cycles,7375
canopus_ats_compact,bench_decode_wait_cycles,93
canopus_ats_compact,bench_issue_cycles,2
canopus_ats_compact,bench_lanes,4
canopus_ats_compact,bench_row_cycles,32
canopus_ats_compact,bench_window_end_ns,7118
canopus_ats_compact,bench_window_start_ns,4915
canopus_ats_compact,cell_area_um2,8227.77
canopus_ats_compact,clock_latency_under_plan_ns,0.00849884
canopus_ats_compact,clock_skew_under_plan_ns,0.017368
canopus_ats_compact,core_area_um2,40751.4
canopus_ats_compact,die_area_um2,41658.6
canopus_ats_compact,excepted_endpoints,20786
canopus_ats_compact,exceptions,10
canopus_ats_compact,grade_period_ns,0
canopus_ats_compact,hold_over_floor_ns,0.002078
canopus_ats_compact,hold_slack_ns,0.008078
canopus_ats_compact,lane_cycles_per_row,128
canopus_ats_compact,max_delays_ns,11.111
canopus_ats_compact,period_ns,1.111
canopus_ats_compact,port_skew_under_floor_ns,0.0442488
canopus_ats_compact,power_mw,55.4202
canopus_ats_compact,setup_over_floor_ns,0.059942
canopus_ats_compact,setup_slack_ns,0.115542
canopus_ats_compact,standard_cell_power_mw,21.9308
canopus_ats_compact,synth_cells,53291
canopus_ats_compact,timed_endpoints,54906
canopus_ats_compact,wire_length_um,432610
canopus_ats_wide,bench_beat_latency,21
canopus_ats_wide,bench_bist_cycles,2655
canopus_ats_wide,bench_cycles,7375
canopus_ats_wide,bench_decode_wait_cycles,93
canopus_ats_wide,bench_issue_cycles,2
canopus_ats_wide,bench_lanes,4
canopus_ats_wide,bench_row_cycles,32
canopus_ats_wide,bench_window_end_ns,7118
canopus_ats_wide,bench_window_start_ns,4915
canopus_ats_wide,cell_area_um2,8228.4
canopus_ats_wide,clock_latency_under_plan_ns,0.0108669
canopus_ats_wide,clock_skew_under_plan_ns,0.017318
canopus_ats_wide,core_area_um2,40751.4
canopus_ats_wide,die_area_um2,41658.6
canopus_ats_wide,excepted_endpoints,21048
canopus_ats_wide,exceptions,10
canopus_ats_wide,grade_period_ns,0
canopus_ats_wide,hold_over_floor_ns,0.002141
canopus_ats_wide,hold_slack_ns,0.008141
canopus_ats_wide,lane_cycles_per_row,128
canopus_ats_wide,max_delays_ns,11.111
canopus_ats_wide,period_ns,1.111
canopus_ats_wide,port_skew_under_floor_ns,0.0433329
canopus_ats_wide,power_mw,55.1779
canopus_ats_wide,setup_over_floor_ns,0.052793
canopus_ats_wide,setup_slack_ns,0.108393
canopus_ats_wide,standard_cell_power_mw,22.1422
canopus_ats_wide,synth_cells,52982
canopus_ats_wide,timed_endpoints,55473
canopus_ats_wide,wire_length_um,384394
