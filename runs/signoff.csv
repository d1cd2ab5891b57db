name,figure,value
nvc,bench_active_end_ns,50302
nvc,bench_active_start_ns,6168
nvc,bench_idle_end_ns,52117
nvc,bench_idle_start_ns,50342
nvc,bench_sample_cycles,2250
nvc,cell_area_um2,8998.99
nvc,core_area_um2,61274.2
nvc,die_area_um2,62370.8
nvc,excepted_endpoints,4
nvc,exceptions,6
nvc,hold_slack_ns,0.009766
nvc,max_delays_ns,0.4
nvc,period_ns,0.888
nvc,power_mw,42.4009
nvc,setup_slack_ns,0.039164
nvc,synth_cells,42196
nvc,timed_endpoints,56715
nvc,wire_length_um,643046
nvc-stopped,bench_active_end_ns,50302
nvc-stopped,bench_active_start_ns,6168
nvc-stopped,bench_idle_end_ns,52117
nvc-stopped,bench_idle_start_ns,50342
nvc-stopped,bench_sample_cycles,2250
nvc-stopped,cell_area_um2,9006.61
nvc-stopped,core_area_um2,61274.2
nvc-stopped,die_area_um2,62370.8
nvc-stopped,excepted_endpoints,4
nvc-stopped,exceptions,6
nvc-stopped,hold_slack_ns,0.009766
nvc-stopped,max_delays_ns,0.4
nvc-stopped,period_ns,0.888
nvc-stopped,power_mw,42.4053
nvc-stopped,setup_slack_ns,0.035183
nvc-stopped,synth_cells,40845
nvc-stopped,timed_endpoints,56719
nvc-stopped,wire_length_um,643806
