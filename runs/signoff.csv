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
mrx_rx,bench_requests_per_kcycle_with_10_percent_retries,1000
mrx_rx,bench_requests_per_kcycle_with_25_percent_retries,1000
mrx_rx,bench_requests_per_kcycle_with_50_percent_retries,1000
mrx_rx,cell_area_um2,21402.1
mrx_rx,core_area_um2,124852
mrx_rx,die_area_um2,127987
mrx_rx,excepted_endpoints,8
mrx_rx,exceptions,10
mrx_rx,hold_slack_ns,0.009496
mrx_rx,max_delays_ns,12.4999
mrx_rx,period_ns,0.8333
mrx_rx,power_mw,175.415
mrx_rx,setup_slack_ns,0.004312
mrx_rx,synth_cells,89683
mrx_rx,timed_endpoints,125722
mrx_rx,wire_length_um,2.55855e+06
