name,figure,value
dfa_group,bench_peak_end_ns,14218
dfa_group,bench_peak_start_ns,7742
dfa_group,bench_workload_cycles,33994
dfa_group,bench_workload_pixels,1792
dfa_group,cell_area_um2,6348.26
dfa_group,core_area_um2,16973.5
dfa_group,die_area_um2,17780.4
dfa_group,excepted_endpoints,0
dfa_group,exceptions,2
dfa_group,hold_slack_ns,0.014338
dfa_group,period_ns,0.937
dfa_group,power_mw,44.4603
dfa_group,setup_slack_ns,0.012487
dfa_group,synth_cells,35580
dfa_group,timed_endpoints,17352
dfa_group,wire_length_um,274046
dfa_top,bench_peak_end_ns,14218
dfa_top,bench_peak_start_ns,7742
dfa_top,bench_workload_cycles,33994
dfa_top,bench_workload_pixels,1792
dfa_top,cell_area_um2,13446.2
dfa_top,core_area_um2,110093
dfa_top,die_area_um2,112151
dfa_top,excepted_endpoints,256
dfa_top,exceptions,8
dfa_top,hold_slack_ns,-0.008692
dfa_top,max_delays_ns,0.937
dfa_top,period_ns,0.937
dfa_top,power_mw,238.543
dfa_top,setup_slack_ns,-0.01036
dfa_top,synth_cells,64324
dfa_top,timed_endpoints,70142
dfa_top,wire_length_um,929021
dfa_top,workload_cycles_per_pixel,18.9699
