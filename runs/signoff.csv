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
canopus_ats,cell_area_um2,8873.48
canopus_ats,core_area_um2,42297.1
canopus_ats,die_area_um2,43217.3
canopus_ats,excepted_endpoints,168
canopus_ats,exceptions,11
canopus_ats,hold_slack_ns,0.008065
canopus_ats,lane_cycles_per_row,128
canopus_ats,max_delays_ns,11.111
canopus_ats,period_ns,1.111
canopus_ats,power_mw,58.5238
canopus_ats,setup_slack_ns,0.109193
canopus_ats,standard_cell_power_mw,25.0604
canopus_ats,synth_cells,54633
canopus_ats,timed_endpoints,44491
canopus_ats,wire_length_um,448063
