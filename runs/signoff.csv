name,figure,value
canopus_ats,bench_beat_latency,21
canopus_ats,bench_bist_cycles,2661
canopus_ats,bench_cycles,7375
canopus_ats,bench_decode_wait_cycles,107
canopus_ats,bench_issue_cycles,2
canopus_ats,bench_lanes,4
canopus_ats,bench_row_cycles,32
canopus_ats,bench_window_end_ns,7123
canopus_ats,bench_window_start_ns,4920
canopus_ats,cell_area_um2,8939.68
canopus_ats,core_area_um2,42297.1
canopus_ats,die_area_um2,43217.3
canopus_ats,excepted_endpoints,2664
canopus_ats,exceptions,10
canopus_ats,hold_slack_ns,0.002874
canopus_ats,lane_cycles_per_row,128
canopus_ats,max_delays_ns,11.111
canopus_ats,period_ns,1.111
canopus_ats,power_mw,57.9946
canopus_ats,setup_slack_ns,0.085208
canopus_ats,synth_cells,54255
canopus_ats,timed_endpoints,44471
canopus_ats,wire_length_um,423554
