name,figure,value
nvc_1g25,bench_active_end_ns,45317
nvc_1g25,bench_active_start_ns,5556
nvc_1g25,bench_idle_end_ns,46952
nvc_1g25,bench_idle_start_ns,45353
nvc_1g25,bench_sample_cycles,2250
nvc_1g25,cell_area_um2,9071.87
nvc_1g25,core_area_um2,61274.2
nvc_1g25,die_area_um2,62370.8
nvc_1g25,excepted_endpoints,4
nvc_1g25,exceptions,5
nvc_1g25,hold_slack_ns,0.009413
nvc_1g25,max_delays_ns,0.4
nvc_1g25,period_ns,0.8
nvc_1g25,power_mw,46.4121
nvc_1g25,setup_slack_ns,0.004022
nvc_1g25,synth_cells,41951
nvc_1g25,timed_endpoints,77068
nvc_1g25,wire_length_um,633940
nvc_sq,bench_active_end_ns,45317
nvc_sq,bench_active_start_ns,5556
nvc_sq,bench_idle_end_ns,46952
nvc_sq,bench_idle_start_ns,45353
nvc_sq,bench_sample_cycles,2250
nvc_sq,cell_area_um2,9098.28
nvc_sq,core_area_um2,56505.1
nvc_sq,die_area_um2,57536.6
nvc_sq,excepted_endpoints,4
nvc_sq,exceptions,5
nvc_sq,hold_slack_ns,0.009027
nvc_sq,max_delays_ns,0.4
nvc_sq,period_ns,0.8
nvc_sq,power_mw,46.3875
nvc_sq,setup_slack_ns,0.006126
nvc_sq,synth_cells,41951
nvc_sq,timed_endpoints,77124
nvc_sq,wire_length_um,600403
