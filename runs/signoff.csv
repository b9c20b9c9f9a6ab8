name,figure,value
scache,bench_bank_loads_per_cycle,1
scache,bench_bank_stores_per_cycle,0.5
scache,bench_hit_latency_cycles,7
scache,bench_return_bytes_per_cycle,64
scache,bench_store_rate_under_misses,0.103
scache,bench_sweep_cycles,1038
scache,bench_workload_end_ns,3443
scache,bench_workload_requests_per_cycle,1.669
scache,bench_workload_start_ns,447
scache,cell_area_um2,5493.15
scache,core_area_um2,149266
scache,die_area_um2,150947
scache,excepted_endpoints,168
scache,exceptions,7
scache,hold_slack_ns,0.012748
scache,max_delays_ns,6.5
scache,period_ns,1
scache,power_mw,186.162
scache,setup_slack_ns,0.007458
scache,synth_cells,20347
scache,timed_endpoints,29648
scache,wire_length_um,1.775e+06
scache_bank,bench_bank_loads_per_cycle,1
scache_bank,bench_bank_stores_per_cycle,0.5
scache_bank,bench_hit_latency_cycles,7
scache_bank,bench_return_bytes_per_cycle,64
scache_bank,bench_store_rate_under_misses,0.104
scache_bank,bench_sweep_cycles,1038
scache_bank,bench_workload_end_ns,3452
scache_bank,bench_workload_requests_per_cycle,1.666
scache_bank,bench_workload_start_ns,450
scache_bank,cell_area_um2,3707.71
scache_bank,core_area_um2,12932.5
scache_bank,die_area_um2,13438.6
scache_bank,excepted_endpoints,0
scache_bank,exceptions,1
scache_bank,hold_slack_ns,0.003612
scache_bank,period_ns,1
scache_bank,power_mw,21.2733
scache_bank,setup_slack_ns,0.079603
scache_bank,synth_cells,17802
scache_bank,timed_endpoints,28584
scache_bank,wire_length_um,254564
