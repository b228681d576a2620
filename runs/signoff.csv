name,figure,value
dre_lane,bench_cycles,18462
dre_lane,bench_decoded_bytes_per_kcycle,58189
dre_lane,bench_idle_end_ns,19148.5
dre_lane,bench_idle_start_ns,14988.5
dre_lane,bench_inorder_decoded_bytes_per_kcycle,21046
dre_lane,bench_lane0_decoded_bytes_per_kcycle,14697
dre_lane,bench_lane1_decoded_bytes_per_kcycle,14551
dre_lane,bench_lane2_decoded_bytes_per_kcycle,14579
dre_lane,bench_lane3_decoded_bytes_per_kcycle,14360
dre_lane,bench_load_cycles,13163
dre_lane,bench_load_end_ns,13918.8
dre_lane,bench_load_start_ns,229.32
dre_lane,cell_area_um2,8783.58
dre_lane,core_area_um2,24326.4
dre_lane,die_area_um2,25030
dre_lane,excepted_endpoints,4
dre_lane,exceptions,4
dre_lane,hold_slack_ns,0.005539
dre_lane,period_ns,1.0395
dre_lane,power_mw,99.6565
dre_lane,setup_slack_ns,0.005523
dre_lane,synth_cells,61917
dre_lane,timed_endpoints,41130
dre_lane,wire_length_um,773874
dre_lane_revb,bench_cycles,18499
dre_lane_revb,bench_decoded_bytes_per_kcycle,58189
dre_lane_revb,bench_idle_end_ns,18449
dre_lane_revb,bench_idle_start_ns,14449
dre_lane_revb,bench_inorder_decoded_bytes_per_kcycle,21046
dre_lane_revb,bench_lane0_decoded_bytes_per_kcycle,14697
dre_lane_revb,bench_lane1_decoded_bytes_per_kcycle,14551
dre_lane_revb,bench_lane2_decoded_bytes_per_kcycle,14579
dre_lane_revb,bench_lane3_decoded_bytes_per_kcycle,14360
dre_lane_revb,bench_load_cycles,13163
dre_lane_revb,bench_load_end_ns,13392.5
dre_lane_revb,bench_load_start_ns,229.5
dre_lane_revb,cell_area_um2,8799.58
dre_lane_revb,core_area_um2,24326.4
dre_lane_revb,die_area_um2,25030
dre_lane_revb,excepted_endpoints,4
dre_lane_revb,exceptions,4
dre_lane_revb,hold_slack_ns,0.005539
dre_lane_revb,period_ns,1
dre_lane_revb,power_mw,102.485
dre_lane_revb,setup_slack_ns,0.005062
dre_lane_revb,synth_cells,61917
dre_lane_revb,timed_endpoints,41130
dre_lane_revb,wire_length_um,771468
dre_record,bench_cycles,18462
dre_record,bench_decoded_bytes_per_kcycle,58189
dre_record,bench_idle_end_ns,19148.5
dre_record,bench_idle_start_ns,14988.5
dre_record,bench_inorder_decoded_bytes_per_kcycle,21046
dre_record,bench_lane0_decoded_bytes_per_kcycle,14697
dre_record,bench_lane1_decoded_bytes_per_kcycle,14551
dre_record,bench_lane2_decoded_bytes_per_kcycle,14579
dre_record,bench_lane3_decoded_bytes_per_kcycle,14360
dre_record,bench_load_cycles,13163
dre_record,bench_load_end_ns,13918.8
dre_record,bench_load_start_ns,229.32
dre_record,cell_area_um2,9960.59
dre_record,core_area_um2,21685.7
dre_record,die_area_um2,22498.5
dre_record,excepted_endpoints,4
dre_record,exceptions,4
dre_record,hold_slack_ns,0.004737
dre_record,period_ns,1.0395
dre_record,power_mw,84.5282
dre_record,setup_slack_ns,0.005322
dre_record,synth_cells,46400
dre_record,timed_endpoints,62228
dre_record,wire_length_um,751973
dre_top,bench_cycles,18462
dre_top,bench_decoded_bytes_per_kcycle,58189
dre_top,bench_idle_end_ns,19148.5
dre_top,bench_idle_start_ns,14988.5
dre_top,bench_inorder_decoded_bytes_per_kcycle,21046
dre_top,bench_lane0_decoded_bytes_per_kcycle,14697
dre_top,bench_lane1_decoded_bytes_per_kcycle,14551
dre_top,bench_lane2_decoded_bytes_per_kcycle,14579
dre_top,bench_lane3_decoded_bytes_per_kcycle,14360
dre_top,bench_load_cycles,13163
dre_top,bench_load_end_ns,13918.8
dre_top,bench_load_start_ns,229.32
dre_top,cell_area_um2,3287.99
dre_top,core_area_um2,155987
dre_top,die_area_um2,160622
dre_top,excepted_endpoints,348
dre_top,exceptions,17
dre_top,hold_slack_ns,0.007743
dre_top,max_delays_ns,17.079
dre_top,period_ns,1.0395
dre_top,power_mw,492.203
dre_top,setup_slack_ns,0.014437
dre_top,synth_cells,15926
dre_top,timed_endpoints,23708
dre_top,wire_length_um,737475
