name,figure,value
nvc,bench_active_end_ns,50302
nvc,bench_active_start_ns,6168
nvc,bench_idle_end_ns,52117
nvc,bench_idle_start_ns,50342
nvc,bench_sample_cycles,2250
nvc,cell_area_um2,8851.71
nvc,core_area_um2,61274.2
nvc,die_area_um2,62370.8
nvc,excepted_endpoints,4
nvc,exceptions,6
nvc,hold_slack_ns,0.010065
nvc,max_delays_ns,0.4
nvc,period_ns,0.888
nvc,power_mw,41.0629
nvc,setup_slack_ns,0.032846
nvc,synth_cells,40845
nvc,timed_endpoints,57045
nvc,wire_length_um,615973
nvc-feat-late,bench_active_end_ns,50302
nvc-feat-late,bench_active_start_ns,6168
nvc-feat-late,bench_idle_end_ns,52117
nvc-feat-late,bench_idle_start_ns,50342
nvc-feat-late,bench_sample_cycles,2250
nvc-feat-late,cell_area_um2,8851.71
nvc-feat-late,core_area_um2,61274.2
nvc-feat-late,die_area_um2,62370.8
nvc-feat-late,excepted_endpoints,4
nvc-feat-late,exceptions,6
nvc-feat-late,hold_slack_ns,0.010065
nvc-feat-late,max_delays_ns,0.4
nvc-feat-late,period_ns,0.888
nvc-feat-late,power_mw,41.0671
nvc-feat-late,setup_slack_ns,0.031123
nvc-feat-late,synth_cells,42458
nvc-feat-late,timed_endpoints,57053
nvc-feat-late,wire_length_um,616155
