name,figure,value
dittany_vrf,bench_busy_end_ns,2730.67
dittany_vrf,bench_busy_start_ns,999.6
dittany_vrf,bench_cycles_per_tile,64
dittany_vrf,bench_idle_end_ns,3925.49
dittany_vrf,bench_idle_start_ns,2749.49
dittany_vrf,cell_area_um2,2725.06
dittany_vrf,core_area_um2,43301
dittany_vrf,die_area_um2,43770.4
dittany_vrf,excepted_endpoints,50
dittany_vrf,exceptions,4
dittany_vrf,hold_slack_ns,0.012027
dittany_vrf,period_ns,1.176
dittany_vrf,power_mw,49.1377
dittany_vrf,setup_slack_ns,0.167156
dittany_vrf,synth_cells,11925
dittany_vrf,timed_endpoints,16200
dittany_vrf,wire_length_um,200230
dittany_vrf_1_3,bench_busy_end_ns,2730.67
dittany_vrf_1_3,bench_busy_start_ns,999.6
dittany_vrf_1_3,bench_cycles_per_tile,64
dittany_vrf_1_3,bench_idle_end_ns,3925.49
dittany_vrf_1_3,bench_idle_start_ns,2749.49
dittany_vrf_1_3,cell_area_um2,2739.74
dittany_vrf_1_3,core_area_um2,43301
dittany_vrf_1_3,die_area_um2,43770.4
dittany_vrf_1_3,excepted_endpoints,0
dittany_vrf_1_3,exceptions,2
dittany_vrf_1_3,hold_slack_ns,0.011135
dittany_vrf_1_3,period_ns,1.176
dittany_vrf_1_3,power_mw,48.1528
dittany_vrf_1_3,setup_slack_ns,0.06711
dittany_vrf_1_3,synth_cells,11776
dittany_vrf_1_3,timed_endpoints,15962
dittany_vrf_1_3,wire_length_um,196408
dittany_vrf_1ghz,bench_busy_end_ns,2322
dittany_vrf_1ghz,bench_busy_start_ns,850
dittany_vrf_1ghz,bench_cycles_per_tile,64
dittany_vrf_1ghz,bench_idle_end_ns,3338
dittany_vrf_1ghz,bench_idle_start_ns,2338
dittany_vrf_1ghz,cell_area_um2,2725.06
dittany_vrf_1ghz,core_area_um2,43301
dittany_vrf_1ghz,die_area_um2,43770.4
dittany_vrf_1ghz,excepted_endpoints,50
dittany_vrf_1ghz,exceptions,4
dittany_vrf_1ghz,hold_slack_ns,0.012027
dittany_vrf_1ghz,period_ns,1
dittany_vrf_1ghz,power_mw,57.4295
dittany_vrf_1ghz,setup_slack_ns,0.034182
dittany_vrf_1ghz,synth_cells,11925
dittany_vrf_1ghz,timed_endpoints,16200
dittany_vrf_1ghz,wire_length_um,200230
dittany_vrf_r64,bench_busy_end_ns,3671.47
dittany_vrf_r64,bench_busy_start_ns,1940.4
dittany_vrf_r64,bench_cycles_per_tile,64
dittany_vrf_r64,bench_idle_end_ns,4866.29
dittany_vrf_r64,bench_idle_start_ns,3690.29
dittany_vrf_r64,cell_area_um2,2910.45
dittany_vrf_r64,core_area_um2,46318.3
dittany_vrf_r64,die_area_um2,46828.4
dittany_vrf_r64,excepted_endpoints,50
dittany_vrf_r64,exceptions,4
dittany_vrf_r64,hold_slack_ns,0.012319
dittany_vrf_r64,period_ns,1.176
dittany_vrf_r64,power_mw,65.7469
dittany_vrf_r64,setup_slack_ns,0.150681
dittany_vrf_r64,synth_cells,12572
dittany_vrf_r64,timed_endpoints,16558
dittany_vrf_r64,wire_length_um,223308
dittany_vrf_r64_1ghz,bench_busy_end_ns,3122
dittany_vrf_r64_1ghz,bench_busy_start_ns,1650
dittany_vrf_r64_1ghz,bench_cycles_per_tile,64
dittany_vrf_r64_1ghz,bench_idle_end_ns,4138
dittany_vrf_r64_1ghz,bench_idle_start_ns,3138
dittany_vrf_r64_1ghz,cell_area_um2,2910.45
dittany_vrf_r64_1ghz,core_area_um2,46318.3
dittany_vrf_r64_1ghz,die_area_um2,46828.4
dittany_vrf_r64_1ghz,excepted_endpoints,50
dittany_vrf_r64_1ghz,exceptions,4
dittany_vrf_r64_1ghz,hold_slack_ns,0.012319
dittany_vrf_r64_1ghz,period_ns,1
dittany_vrf_r64_1ghz,power_mw,76.9743
dittany_vrf_r64_1ghz,setup_slack_ns,0.044847
dittany_vrf_r64_1ghz,synth_cells,12572
dittany_vrf_r64_1ghz,timed_endpoints,16558
dittany_vrf_r64_1ghz,wire_length_um,223308
vrf_lane,bench_busy_end_ns,2730.67
vrf_lane,bench_busy_start_ns,999.6
vrf_lane,bench_cycles_per_tile,64
vrf_lane,bench_idle_end_ns,3925.49
vrf_lane,bench_idle_start_ns,2749.49
vrf_lane,cell_area_um2,3281.32
vrf_lane,core_area_um2,7276.47
vrf_lane,die_area_um2,7473.24
vrf_lane,excepted_endpoints,10
vrf_lane,exceptions,4
vrf_lane,hold_slack_ns,0.01224
vrf_lane,period_ns,1.176
vrf_lane,power_mw,10.9997
vrf_lane,setup_slack_ns,0.181212
vrf_lane,synth_cells,15460
vrf_lane,timed_endpoints,19986
vrf_lane,wire_length_um,163259
vrf_lane_1ghz,bench_busy_end_ns,2322
vrf_lane_1ghz,bench_busy_start_ns,850
vrf_lane_1ghz,bench_cycles_per_tile,64
vrf_lane_1ghz,bench_idle_end_ns,3338
vrf_lane_1ghz,bench_idle_start_ns,2338
vrf_lane_1ghz,cell_area_um2,3281.32
vrf_lane_1ghz,core_area_um2,7276.47
vrf_lane_1ghz,die_area_um2,7473.24
vrf_lane_1ghz,excepted_endpoints,10
vrf_lane_1ghz,exceptions,4
vrf_lane_1ghz,hold_slack_ns,0.01224
vrf_lane_1ghz,period_ns,1
vrf_lane_1ghz,power_mw,12.8475
vrf_lane_1ghz,setup_slack_ns,0.105212
vrf_lane_1ghz,synth_cells,15460
vrf_lane_1ghz,timed_endpoints,19986
vrf_lane_1ghz,wire_length_um,163259
vrf_lane_r64,bench_busy_end_ns,3671.47
vrf_lane_r64,bench_busy_start_ns,1940.4
vrf_lane_r64,bench_cycles_per_tile,64
vrf_lane_r64,bench_idle_end_ns,4866.29
vrf_lane_r64,bench_idle_start_ns,3690.29
vrf_lane_r64,cell_area_um2,3329.66
vrf_lane_r64,core_area_um2,7638.05
vrf_lane_r64,die_area_um2,7854.01
vrf_lane_r64,excepted_endpoints,10
vrf_lane_r64,exceptions,4
vrf_lane_r64,hold_slack_ns,0.018199
vrf_lane_r64,period_ns,1.176
vrf_lane_r64,power_mw,14.9597
vrf_lane_r64,setup_slack_ns,0.182955
vrf_lane_r64,synth_cells,15506
vrf_lane_r64,timed_endpoints,20034
vrf_lane_r64,wire_length_um,172466
vrf_lane_r64_1ghz,bench_busy_end_ns,3122
vrf_lane_r64_1ghz,bench_busy_start_ns,1650
vrf_lane_r64_1ghz,bench_cycles_per_tile,64
vrf_lane_r64_1ghz,bench_idle_end_ns,4138
vrf_lane_r64_1ghz,bench_idle_start_ns,3138
vrf_lane_r64_1ghz,cell_area_um2,3329.66
vrf_lane_r64_1ghz,core_area_um2,7638.05
vrf_lane_r64_1ghz,die_area_um2,7854.01
vrf_lane_r64_1ghz,excepted_endpoints,10
vrf_lane_r64_1ghz,exceptions,4
vrf_lane_r64_1ghz,hold_slack_ns,0.018199
vrf_lane_r64_1ghz,period_ns,1
vrf_lane_r64_1ghz,power_mw,17.5076
vrf_lane_r64_1ghz,setup_slack_ns,0.09633
vrf_lane_r64_1ghz,synth_cells,15506
vrf_lane_r64_1ghz,timed_endpoints,20034
vrf_lane_r64_1ghz,wire_length_um,172466
