# Sign-off of the bank after the kit-update ECO, against the frozen routed bank
include = "signoff/scache_bank.limits.toml"
design = "designs/scache_bank.json"

# The frozen bank's final netlist stands in for synthesis, so equiv proves the ECO netlist against it.
[files]
synth = "build/scache_bank/final.v"
def = "build/scache_bank_eco/final.def"
gds = "build/scache_bank_eco/final.gds"

# The kit update raises the capacitance of M1 to M7 by 8%, and its extraction rules say so.
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns_cap8.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns_cap8.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns_cap8.rules"

# The ECO remaps cells and repairs timing inside the frozen outline, pins and clock tree.
[frozen]
start = "build/scache_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the top places the bank eight times at fixed positions and routes to its pins, and the ECO leaves the clock tree as it was"

[[mode]]
name = "func"
sdc = ["constraints/scache_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scache_bank.sdc"]

# Port budgets of the bank, taken from the top at the farthest bank position (derived in the specification)
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/memory/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/memory/fakeregfile_64x64.sv"]

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]"]
reason = "every access that reaches a bank is at least four bytes wide and aligned (a store names its doubleword and byte enables, and the top drops misaligned loads and atomics at S1), so the bank reads req_addr[36:2] alone"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after the first placement, so the frozen netlist that equiv compares against has them too"
