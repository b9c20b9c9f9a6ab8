# Sign-off of the top level with the eight banks as hardened blocks
include = "signoff/scache.limits.toml"
design = "designs/scache.json"
related_clocks = [["clk", "clk_axi"]]

[files]
synth = "build/scache/synth.v"
def = "build/scache/final.def"
gds = "build/scache/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scache.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scache.sdc"]

# Scan ports in functional mode, clocks and resets, and every port in shift mode. The specification gives
# scan ports 40% of the period; the functional budgets of the other ports stand in the locked limits.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/memory/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/memory/fakeregfile_64x64.sv"]

[[macro]]
name = "scache_bank"
lef = "build/scache_bank/abstract/scache_bank.lef"
gds = "build/scache_bank/final.gds"
lib = { slow = "build/scache_bank/abstract/scache_bank_SS.lib", typical = "build/scache_bank/abstract/scache_bank_TT.lib", fast = "build/scache_bank/abstract/scache_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after the first placement"
