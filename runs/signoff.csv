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
dre_lane,cell_area_um2,8719.38
dre_lane,core_area_um2,24326.4
dre_lane,die_area_um2,25030
dre_lane,excepted_endpoints,0
dre_lane,exceptions,2
dre_lane,hold_slack_ns,-0.006069
dre_lane,period_ns,1.0395
dre_lane,power_mw,99.2721
dre_lane,setup_slack_ns,-0.09106
dre_lane,synth_cells,61917
dre_lane,timed_endpoints,41134
dre_lane,wire_length_um,798305
