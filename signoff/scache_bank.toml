# Sign-off of the bank partition, placed eight times in the top and tested there by the top's bench
include = "signoff/scache_bank.limits.toml"
design = "designs/scache_bank.json"

[files]
synth = "build/scache_bank/synth.v"
def = "build/scache_bank/final.def"
gds = "build/scache_bank/final.gds"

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
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after the first placement"
