name,figure,value
lpc_top,bench_idle_end_ns,365060
lpc_top,bench_idle_start_ns,167348
lpc_top,bench_protection_latency_cycles,1037
lpc_top,bench_steady_end_ns,971372
lpc_top,bench_steady_start_ns,774764
lpc_top,bench_sweep_cycles,1024
lpc_top,cell_area_um2,1.41422e+06
lpc_top,core_area_um2,5.32946e+06
lpc_top,die_area_um2,5.61843e+06
lpc_top,excepted_endpoints,3148
lpc_top,exceptions,12
lpc_top,hold_slack_ns,0.046578
lpc_top,max_delays_ns,48
lpc_top,period_ns,8
lpc_top,power_mw,91.2481
lpc_top,setup_slack_ns,0.164291
lpc_top,synth_cells,59339
lpc_top,timed_endpoints,56224
lpc_top,wire_length_um,7.19679e+06
lpc_top_eco,bench_idle_end_ns,365060
lpc_top_eco,bench_idle_start_ns,167348
lpc_top_eco,bench_protection_latency_cycles,1037
lpc_top_eco,bench_steady_end_ns,971372
lpc_top_eco,bench_steady_start_ns,774764
lpc_top_eco,bench_sweep_cycles,1024
lpc_top_eco,cell_area_um2,1.45838e+06
lpc_top_eco,core_area_um2,5.32946e+06
lpc_top_eco,die_area_um2,5.61843e+06
lpc_top_eco,excepted_endpoints,3148
lpc_top_eco,exceptions,12
lpc_top_eco,hold_slack_ns,0.06753
lpc_top_eco,max_delays_ns,48
lpc_top_eco,period_ns,8
lpc_top_eco,power_mw,91.5684
lpc_top_eco,setup_slack_ns,0.164284
lpc_top_eco,synth_cells,59554
lpc_top_eco,timed_endpoints,56224
lpc_top_eco,wire_length_um,7.86613e+06
lpc_top_eco2,bench_idle_end_ns,365060
lpc_top_eco2,bench_idle_start_ns,167348
lpc_top_eco2,bench_protection_latency_cycles,1037
lpc_top_eco2,bench_steady_end_ns,971372
lpc_top_eco2,bench_steady_start_ns,774764
lpc_top_eco2,bench_sweep_cycles,1024
lpc_top_eco2,cell_area_um2,1.50407e+06
lpc_top_eco2,core_area_um2,5.32946e+06
lpc_top_eco2,die_area_um2,5.61843e+06
lpc_top_eco2,excepted_endpoints,3148
lpc_top_eco2,exceptions,12
lpc_top_eco2,hold_slack_ns,0.067496
lpc_top_eco2,max_delays_ns,48
lpc_top_eco2,period_ns,8
lpc_top_eco2,power_mw,91.826
lpc_top_eco2,setup_slack_ns,0.130559
lpc_top_eco2,synth_cells,59640
lpc_top_eco2,timed_endpoints,56224
lpc_top_eco2,wire_length_um,8.29997e+06
