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
canopus_ats,cell_area_um2,8245.94
canopus_ats,clock_latency_under_plan_ns,0.0258093
canopus_ats,clock_skew_under_plan_ns,0.01765
canopus_ats,core_area_um2,42297.1
canopus_ats,die_area_um2,43217.3
canopus_ats,excepted_endpoints,20778
canopus_ats,exceptions,10
canopus_ats,grade_period_ns,0
canopus_ats,hold_over_floor_ns,0.00206
canopus_ats,hold_slack_ns,0.00806
canopus_ats,lane_cycles_per_row,128
canopus_ats,max_delays_ns,11.111
canopus_ats,period_ns,1.111
canopus_ats,port_skew_under_floor_ns,0.0432277
canopus_ats,power_mw,55.9777
canopus_ats,setup_over_floor_ns,0.053596
canopus_ats,setup_slack_ns,0.109196
canopus_ats,standard_cell_power_mw,22.5341
canopus_ats,synth_cells,52821
canopus_ats,timed_endpoints,54894
canopus_ats,wire_length_um,434082
canopus_ats_1000,bench_beat_latency,21
canopus_ats_1000,bench_bist_cycles,2655
canopus_ats_1000,bench_cycles,7375
canopus_ats_1000,bench_decode_wait_cycles,93
canopus_ats_1000,bench_issue_cycles,2
canopus_ats_1000,bench_lanes,4
canopus_ats_1000,bench_row_cycles,32
canopus_ats_1000,bench_window_end_ns,7118
canopus_ats_1000,bench_window_start_ns,4915
canopus_ats_1000,cell_area_um2,8398.6
canopus_ats_1000,clock_latency_under_plan_ns,0.0302046
canopus_ats_1000,clock_skew_under_plan_ns,0.019339
canopus_ats_1000,core_area_um2,42297.1
canopus_ats_1000,die_area_um2,43217.3
canopus_ats_1000,excepted_endpoints,20778
canopus_ats_1000,exceptions,10
canopus_ats_1000,grade_period_ns,0
canopus_ats_1000,hold_over_floor_ns,0.002054
canopus_ats_1000,hold_slack_ns,0.008054
canopus_ats_1000,lane_cycles_per_row,128
canopus_ats_1000,max_delays_ns,11
canopus_ats_1000,period_ns,1
canopus_ats_1000,port_skew_under_floor_ns,0.0362554
canopus_ats_1000,power_mw,62.3906
canopus_ats_1000,setup_over_floor_ns,0.035444
canopus_ats_1000,setup_slack_ns,0.085444
canopus_ats_1000,standard_cell_power_mw,25.3538
canopus_ats_1000,synth_cells,55615
canopus_ats_1000,timed_endpoints,54894
canopus_ats_1000,wire_length_um,439707
canopus_ats_compact,bench_beat_latency,21
canopus_ats_compact,bench_bist_cycles,2655
canopus_ats_compact,bench_cycles,7375
canopus_ats_compact,bench_decode_wait_cycles,93
canopus_ats_compact,bench_issue_cycles,2
canopus_ats_compact,bench_lanes,4
canopus_ats_compact,bench_row_cycles,32
canopus_ats_compact,bench_window_end_ns,7118
canopus_ats_compact,bench_window_start_ns,4915
canopus_ats_compact,cell_area_um2,8225.61
canopus_ats_compact,clock_latency_under_plan_ns,0.00642676
canopus_ats_compact,clock_skew_under_plan_ns,0.019419
canopus_ats_compact,core_area_um2,40751.4
canopus_ats_compact,die_area_um2,41658.6
canopus_ats_compact,excepted_endpoints,20778
canopus_ats_compact,exceptions,10
canopus_ats_compact,grade_period_ns,0
canopus_ats_compact,hold_over_floor_ns,0.00205
canopus_ats_compact,hold_slack_ns,0.00805
canopus_ats_compact,lane_cycles_per_row,128
canopus_ats_compact,max_delays_ns,11.111
canopus_ats_compact,period_ns,1.111
canopus_ats_compact,port_skew_under_floor_ns,0.0425992
canopus_ats_compact,power_mw,56.0273
canopus_ats_compact,setup_over_floor_ns,0.057067
canopus_ats_compact,setup_slack_ns,0.112667
canopus_ats_compact,standard_cell_power_mw,22.5888
canopus_ats_compact,synth_cells,52821
canopus_ats_compact,timed_endpoints,54894
canopus_ats_compact,wire_length_um,432867
canopus_ats_wide,bench_beat_latency,21
canopus_ats_wide,bench_bist_cycles,2655
canopus_ats_wide,bench_cycles,7375
canopus_ats_wide,bench_decode_wait_cycles,93
canopus_ats_wide,bench_issue_cycles,2
canopus_ats_wide,bench_lanes,4
canopus_ats_wide,bench_row_cycles,32
canopus_ats_wide,bench_window_end_ns,7118
canopus_ats_wide,bench_window_start_ns,4915
canopus_ats_wide,cell_area_um2,8201.35
canopus_ats_wide,clock_latency_under_plan_ns,0.0197928
canopus_ats_wide,clock_skew_under_plan_ns,0.020822
canopus_ats_wide,core_area_um2,40751.4
canopus_ats_wide,die_area_um2,41658.6
canopus_ats_wide,excepted_endpoints,21040
canopus_ats_wide,exceptions,10
canopus_ats_wide,grade_period_ns,0
canopus_ats_wide,hold_over_floor_ns,0.001971
canopus_ats_wide,hold_slack_ns,0.007971
canopus_ats_wide,lane_cycles_per_row,128
canopus_ats_wide,max_delays_ns,11.111
canopus_ats_wide,period_ns,1.111
canopus_ats_wide,port_skew_under_floor_ns,0.0452038
canopus_ats_wide,power_mw,55.4167
canopus_ats_wide,setup_over_floor_ns,0.042878
canopus_ats_wide,setup_slack_ns,0.098478
canopus_ats_wide,standard_cell_power_mw,22.3821
canopus_ats_wide,synth_cells,53060
canopus_ats_wide,timed_endpoints,55461
canopus_ats_wide,wire_length_um,387209
