name,figure,value
mrx_rx,bench_busy_end_ns,3020.33
mrx_rx,bench_busy_start_ns,518.331
mrx_rx,bench_cycles,6095
mrx_rx,bench_idle_end_ns,5035.27
mrx_rx,bench_idle_start_ns,3367.28
mrx_rx,bench_lines_per_kcycle,1000
mrx_rx,bench_pull_latency_cycles,6
mrx_rx,bench_replay_latency_cycles,6
mrx_rx,bench_requests_per_kcycle,1000
mrx_rx,cell_area_um2,20324.9
mrx_rx,core_area_um2,124852
mrx_rx,die_area_um2,127987
mrx_rx,hold_slack_ns,0.009268
mrx_rx,period_ns,0.8333
mrx_rx,power_mw,186.141
mrx_rx,setup_slack_ns,0.024465
mrx_rx,synth_cells,88087
mrx_rx,wire_length_um,2.41165e+06
