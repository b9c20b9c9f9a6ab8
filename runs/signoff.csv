name,figure,value
scache,bench_bank_atomics_per_cycle,0.5
scache,bench_bank_loads_per_cycle,1
scache,bench_bank_stores_per_cycle,0.5
scache,bench_hit_latency_cycles,7
scache,bench_return_bytes_per_cycle,64
scache,bench_store_rate_under_misses,0.131
scache,bench_sweep_cycles,1038
scache,bench_workload_end_ns,3356
scache,bench_workload_requests_per_cycle,1.721
scache,bench_workload_start_ns,449
scache,cell_area_um2,5212.66
scache,core_area_um2,149266
scache,die_area_um2,150947
scache,excepted_endpoints,168
scache,exceptions,7
scache,hold_slack_ns,0.003017
scache,max_delays_ns,6.5
scache,period_ns,1
scache,power_mw,186.536
scache,setup_slack_ns,0.029419
scache,synth_cells,20788
scache,timed_endpoints,29848
scache,wire_length_um,1.635e+06
scache_bank,bench_bank_atomics_per_cycle,0.5
scache_bank,bench_bank_loads_per_cycle,1
scache_bank,bench_bank_stores_per_cycle,0.5
scache_bank,bench_hit_latency_cycles,7
scache_bank,bench_return_bytes_per_cycle,64
scache_bank,bench_store_rate_under_misses,0.131
scache_bank,bench_sweep_cycles,1038
scache_bank,bench_workload_end_ns,3356
scache_bank,bench_workload_requests_per_cycle,1.721
scache_bank,bench_workload_start_ns,449
scache_bank,cell_area_um2,3873.25
scache_bank,core_area_um2,13184.4
scache_bank,die_area_um2,13438.6
scache_bank,excepted_endpoints,0
scache_bank,exceptions,1
scache_bank,hold_slack_ns,0.005267
scache_bank,period_ns,1
scache_bank,power_mw,21.3637
scache_bank,setup_slack_ns,0.07147
scache_bank,synth_cells,19040
scache_bank,timed_endpoints,29926
scache_bank,wire_length_um,232223
scache_bank_eco,bench_bank_atomics_per_cycle,0.5
scache_bank_eco,bench_bank_loads_per_cycle,1
scache_bank_eco,bench_bank_stores_per_cycle,0.5
scache_bank_eco,bench_hit_latency_cycles,7
scache_bank_eco,bench_return_bytes_per_cycle,64
scache_bank_eco,bench_store_rate_under_misses,0.131
scache_bank_eco,bench_sweep_cycles,1038
scache_bank_eco,bench_workload_end_ns,3356
scache_bank_eco,bench_workload_requests_per_cycle,1.721
scache_bank_eco,bench_workload_start_ns,449
scache_bank_eco,cell_area_um2,4511.36
scache_bank_eco,core_area_um2,13184.4
scache_bank_eco,die_area_um2,13438.6
scache_bank_eco,excepted_endpoints,0
scache_bank_eco,exceptions,1
scache_bank_eco,hold_slack_ns,0.004815
scache_bank_eco,period_ns,1
scache_bank_eco,power_mw,21.6635
scache_bank_eco,setup_slack_ns,0.027215
scache_bank_eco,synth_cells,22838
scache_bank_eco,timed_endpoints,29926
scache_bank_eco,wire_length_um,241435
scache_eco,bench_bank_atomics_per_cycle,0.5
scache_eco,bench_bank_loads_per_cycle,1
scache_eco,bench_bank_stores_per_cycle,0.5
scache_eco,bench_hit_latency_cycles,7
scache_eco,bench_return_bytes_per_cycle,64
scache_eco,bench_store_rate_under_misses,0.131
scache_eco,bench_sweep_cycles,1038
scache_eco,bench_workload_end_ns,3356
scache_eco,bench_workload_requests_per_cycle,1.721
scache_eco,bench_workload_start_ns,449
scache_eco,cell_area_um2,6245.34
scache_eco,core_area_um2,149266
scache_eco,die_area_um2,150947
scache_eco,excepted_endpoints,168
scache_eco,exceptions,7
scache_eco,hold_slack_ns,0.010009
scache_eco,max_delays_ns,6.5
scache_eco,period_ns,1
scache_eco,power_mw,190.581
scache_eco,setup_slack_ns,0.0237
scache_eco,synth_cells,41986
scache_eco,timed_endpoints,29848
scache_eco,wire_length_um,1.69875e+06
