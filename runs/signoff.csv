name,figure,value
scache,bench_bank_atomics_per_cycle,0.5
scache,bench_bank_loads_per_cycle,1
scache,bench_bank_stores_per_cycle,0.5
scache,bench_hit_latency_cycles,7
scache,bench_return_bytes_per_cycle,64
scache,bench_store_rate_under_misses,0.131
scache,bench_sweep_cycles,1038
scache,bench_workload_end_ns,3365
scache,bench_workload_requests_per_cycle,1.714
scache,bench_workload_start_ns,446
scache,cell_area_um2,5246.1
scache,core_area_um2,149266
scache,die_area_um2,150947
scache,excepted_endpoints,168
scache,exceptions,7
scache,hold_slack_ns,0.002716
scache,max_delays_ns,6.5
scache,period_ns,1
scache,power_mw,186.879
scache,setup_slack_ns,0.029021
scache,synth_cells,20373
scache,timed_endpoints,29746
scache,wire_length_um,1.63632e+06
scache_bank,bench_bank_atomics_per_cycle,0.5
scache_bank,bench_bank_loads_per_cycle,1
scache_bank,bench_bank_stores_per_cycle,0.5
scache_bank,bench_hit_latency_cycles,7
scache_bank,bench_return_bytes_per_cycle,64
scache_bank,bench_store_rate_under_misses,0.131
scache_bank,bench_sweep_cycles,1038
scache_bank,bench_workload_end_ns,3365
scache_bank,bench_workload_requests_per_cycle,1.714
scache_bank,bench_workload_start_ns,446
scache_bank,cell_area_um2,3864.3
scache_bank,core_area_um2,13184.4
scache_bank,die_area_um2,13438.6
scache_bank,excepted_endpoints,0
scache_bank,exceptions,1
scache_bank,hold_slack_ns,0.007611
scache_bank,period_ns,1
scache_bank,power_mw,21.3266
scache_bank,setup_slack_ns,0.069852
scache_bank,synth_cells,19024
scache_bank,timed_endpoints,29922
scache_bank,wire_length_um,231948
scache_bank_eco,bench_bank_atomics_per_cycle,0.5
scache_bank_eco,bench_bank_loads_per_cycle,1
scache_bank_eco,bench_bank_stores_per_cycle,0.5
scache_bank_eco,bench_hit_latency_cycles,7
scache_bank_eco,bench_return_bytes_per_cycle,64
scache_bank_eco,bench_store_rate_under_misses,0.131
scache_bank_eco,bench_sweep_cycles,1038
scache_bank_eco,bench_workload_end_ns,3365
scache_bank_eco,bench_workload_requests_per_cycle,1.714
scache_bank_eco,bench_workload_start_ns,446
scache_bank_eco,cell_area_um2,4506.61
scache_bank_eco,core_area_um2,13184.4
scache_bank_eco,die_area_um2,13438.6
scache_bank_eco,excepted_endpoints,0
scache_bank_eco,exceptions,1
scache_bank_eco,hold_slack_ns,0.002847
scache_bank_eco,period_ns,1
scache_bank_eco,power_mw,21.6233
scache_bank_eco,setup_slack_ns,0.04132
scache_bank_eco,synth_cells,22735
scache_bank_eco,timed_endpoints,29922
scache_bank_eco,wire_length_um,239203
scache_eco,bench_bank_atomics_per_cycle,0.5
scache_eco,bench_bank_loads_per_cycle,1
scache_eco,bench_bank_stores_per_cycle,0.5
scache_eco,bench_hit_latency_cycles,7
scache_eco,bench_return_bytes_per_cycle,64
scache_eco,bench_store_rate_under_misses,0.131
scache_eco,bench_sweep_cycles,1038
scache_eco,bench_workload_end_ns,3365
scache_eco,bench_workload_requests_per_cycle,1.714
scache_eco,bench_workload_start_ns,446
scache_eco,cell_area_um2,6423.16
scache_eco,core_area_um2,149266
scache_eco,die_area_um2,150947
scache_eco,excepted_endpoints,168
scache_eco,exceptions,7
scache_eco,hold_slack_ns,0.010394
scache_eco,max_delays_ns,6.5
scache_eco,period_ns,1
scache_eco,power_mw,191.407
scache_eco,setup_slack_ns,0.002286
scache_eco,synth_cells,41460
scache_eco,timed_endpoints,29746
scache_eco,wire_length_um,1.73772e+06
