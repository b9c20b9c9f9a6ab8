# Matapedia-SDC bank partition, placed eight times
kind = "block"
kit = "asap7"
cells = 48000  # twice the planned 24,000, a ceiling for synthesis

[limits]
ir_drop_pct = 0.4  # the bank's share of 2% per rail; the top takes 1.6

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

# two 64x256 data macros and one 64x64 dirty-mask macro
[[goal]]
figure = "macro_area_um2"
min = 3346

# outline at RTL freeze: 54% utilization in a 1:1.5 outline, 94.986 x 141.480 um
[[goal]]
figure = "die_area_um2"
max = 13440
