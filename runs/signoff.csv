name,figure,value
dittany_vrf,bench_busy_end_ns,2730.67
dittany_vrf,bench_busy_start_ns,999.6
dittany_vrf,bench_cycles_per_tile,64
dittany_vrf,bench_idle_end_ns,3925.49
dittany_vrf,bench_idle_start_ns,2749.49
dittany_vrf,cell_area_um2,2658.05
dittany_vrf,core_area_um2,47497.7
dittany_vrf,die_area_um2,47983.5
dittany_vrf,excepted_endpoints,0
dittany_vrf,exceptions,2
dittany_vrf,hold_slack_ns,0.00724
dittany_vrf,period_ns,1.176
dittany_vrf,power_mw,107.58
dittany_vrf,setup_slack_ns,0.027382
dittany_vrf,synth_cells,11753
dittany_vrf,timed_endpoints,15954
dittany_vrf,wire_length_um,191913
vrf_lane,bench_busy_end_ns,2730.67
vrf_lane,bench_busy_start_ns,999.6
vrf_lane,bench_cycles_per_tile,64
vrf_lane,bench_idle_end_ns,3925.49
vrf_lane,bench_idle_start_ns,2749.49
vrf_lane,cell_area_um2,3523.94
vrf_lane,core_area_um2,7799.02
vrf_lane,die_area_um2,8000.45
vrf_lane,excepted_endpoints,0
vrf_lane,exceptions,2
vrf_lane,hold_slack_ns,0.00822
vrf_lane,period_ns,1.176
vrf_lane,power_mw,25.5783
vrf_lane,setup_slack_ns,0.087921
vrf_lane,synth_cells,21320
vrf_lane,timed_endpoints,17916
vrf_lane,wire_length_um,172044
