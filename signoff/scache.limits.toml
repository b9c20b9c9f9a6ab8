# Matapedia-SDC top level with eight hardened banks
kind = "block"
kit = "asap7"
cells = 34000  # twice the planned 17,000 of the top's own, a ceiling for synthesis

[limits]
ir_drop_pct = 1.6  # the top's share of 2% per rail; the bank takes 0.4

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# north edge, sequencer
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# south edge, scalar register file
[[timing.port]]
name = "ret*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# east edge, L2 link
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# west edge, AXI4-Lite on clk_axi
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"

# throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_return_bytes_per_cycle"
min = 64

[[goal]]
figure = "bench_bank_loads_per_cycle"
min = 1.0

[[goal]]
figure = "bench_bank_stores_per_cycle"
min = 0.5

# atomics count with stores: one a bank every two cycles, from one port or both
[[goal]]
figure = "bench_bank_atomics_per_cycle"
min = 0.5

[[goal]]
figure = "bench_sweep_cycles"
max = 1099

# outline at RTL freeze: two rows of four banks, channels of at most 12 um, 426.114 x 354.240 um
[[goal]]
figure = "die_area_um2"
max = 150950
