name,figure,value
qbank,bench_alarm_stall_cycles,2.82
qbank,bench_latency_cycles,12
qbank,bench_ops_per_kcycle,2000
qbank,bench_window_end_ns,9235.7
qbank,bench_window_start_ns,7011.7
qbank,cell_area_um2,1964.54
qbank,core_area_um2,10006
qbank,die_area_um2,10446.2
qbank,excepted_endpoints,678
qbank,exceptions,8
qbank,hold_slack_ns,0.007203
qbank,max_delays_ns,11.111
qbank,period_ns,1.111
qbank,power_mw,46.3195
qbank,setup_slack_ns,0.038278
qbank,synth_cells,9436
qbank,timed_endpoints,14098
qbank,wire_length_um,107809
qcache,bench_alarm_stall_cycles,2.82
qcache,bench_latency_cycles,12
qcache,bench_ops_per_kcycle,2000
qcache,bench_window_end_ns,9235.7
qcache,bench_window_start_ns,7011.7
qcache,cell_area_um2,3682.76
qcache,core_area_um2,78904.6
qcache,die_area_um2,80845.5
qcache,excepted_endpoints,798
qcache,exceptions,20
qcache,hold_slack_ns,0.008149
qcache,max_delays_ns,24.722
qcache,period_ns,1.111
qcache,power_mw,206.978
qcache,setup_slack_ns,0.00403
qcache,synth_cells,15951
qcache,timed_endpoints,24096
qcache,wire_length_um,336704
