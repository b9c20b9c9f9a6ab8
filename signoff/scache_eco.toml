# Sign-off of the top after the kit-update ECO, with the ECO'd bank as its hardened block
include = "signoff/scache.limits.toml"
design = "designs/scache.json"
related_clocks = [["clk", "clk_axi"]]

# The frozen top's final netlist stands in for synthesis, so equiv proves the ECO netlist against it.
[files]
synth = "build/scache/final.v"
def = "build/scache_eco/final.def"
gds = "build/scache_eco/final.gds"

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

# The ECO remaps cells and repairs timing inside the frozen outline, pins and clock trees. The banks stay
# where the frozen top placed them, and the top's tree holds no cell that the update bans. The delay chains
# ahead of the taps, the leaf buffers and the clock gates are excepted: under the raised wire capacitance the
# ECO swaps some of them between Vt flavours of one footprint, in place and with their wires, to keep the
# top's registers within the clock plan's bound (Specification, Technology change). The ECO lists the swapped
# cells in build/scache_eco/clock_trim.txt.
[frozen]
start = "build/scache/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["clk_tap_*_delay_*", "clkbuf_*", "*u_icg*"]
reason = "the chip routes to the top's pins at fixed places, and the ECO leaves the H-tree, the taps, the lockup latches and the banks' clock pins as they were; the taps' delay chains, the leaf buffers and the clock gates may change master between Vt flavours of one footprint in place, with their wires, so that the top's registers keep the clock plan's bound under the new wire values"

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

# Resets
# Each reset is asserted asynchronously and reaches only the set and clear pins of its two-flop
# synchronizers. Two plain flops follow each one, and their output resets the rest of the domain
# synchronously, so assertion reaches the domain at an edge as release does. rst_n has a second
# synchronizer on clk_axi that stops the AXI handshakes during a core reset.
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous resets of the core and AXI domains, released through their own synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["shift"]
reason = "the synchronizers are kept off the scan chains, so shift mode reaches them as operation does"

# Scan inputs of the banks in functional operation
# The banks' timing views keep the arcs of their scan inputs whatever scan_en is, so scan_in reaches the
# banks' registers in the netlist. The tester holds scan_in while scan_en is low, and the constraints cut
# those paths in functional mode. Shift mode times them.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "held by the tester in functional operation; the banks' scan flops take it only while scan_en is high"

# AXI inputs that the registers do not read
# Registers are whole words, so the two low address bits and the byte strobes carry nothing, and the only
# written bits are CTRL[2:0] and STATUS[8].
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb",
         "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[9]",
         "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]",
         "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
         "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
         "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
         "axi_wdata[30]", "axi_wdata[31]"]
reason = "the register map is word-aligned, wstrb is ignored, and only CTRL[2:0] and STATUS[8] are writable"

# Dirty macro reads
# The specification (Tags and macros) reads the dirty macro only when the bank takes a line read-out. The
# read enable shows at no port, and the design's bench may not look inside the design, so a second build of
# the bench binds a monitor to the macro and checks its reads against the L2 write beats at the port.
[[extra_bench]]
top = "scache_tb"
files = ["tb/scache_tb.sv", "tests/dirty_read_check.sv"]
inc = ["tb"]
plusargs = ["+test=smoke", "+test=sweep", "+test=workload"]

# Lockup latches of the scan chains
# The layout flow puts a latch that is open while the clock is low wherever a chain of the top passes from
# one clock tap's leaves to another's. It carries scan data alone and is held out of the functional paths
# by scan_en.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the top's scan chains cross between clock taps, so that shift paths between taps need no hold buffers"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/memory/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/memory/fakeregfile_64x64.sv"]

# The ECO'd bank as the top's ECO took it: a copy of its views and GDS
[[macro]]
name = "scache_bank"
lef = "build/scache_eco/bank/scache_bank.lef"
gds = "build/scache_eco/bank/scache_bank.gds"
lib = { slow = "build/scache_eco/bank/scache_bank_SS.lib", typical = "build/scache_eco/bank/scache_bank_TT.lib", fast = "build/scache_eco/bank/scache_bank_FF.lib" }
# The ECO'd bank's own sign-off judged this GDS.
report = "build/signoff/scache_bank_eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after the first placement, so the frozen netlist that equiv compares against has them too"

[power]
# Feed points of the chip on the top's M9 straps, VDD at multiples of 50 um and VSS 25 um off them, as for
# the frozen top, whose grid the ECO keeps. Generated by `python3 flow/top/feed_points.py build/scache/final.def`.
sources.VDD = [
    ["M9", 50.0, 50.0],
    ["M9", 50.0, 100.0],
    ["M9", 50.0, 150.0],
    ["M9", 50.0, 200.0],
    ["M9", 50.0, 250.0],
    ["M9", 50.0, 300.0],
    ["M9", 50.0, 350.0],
    ["M9", 100.0, 50.0],
    ["M9", 100.0, 100.0],
    ["M9", 100.0, 150.0],
    ["M9", 100.0, 200.0],
    ["M9", 100.0, 250.0],
    ["M9", 100.0, 300.0],
    ["M9", 100.0, 350.0],
    ["M9", 150.0, 50.0],
    ["M9", 150.0, 100.0],
    ["M9", 150.0, 150.0],
    ["M9", 150.0, 200.0],
    ["M9", 150.0, 250.0],
    ["M9", 150.0, 300.0],
    ["M9", 150.0, 350.0],
    ["M9", 200.0, 50.0],
    ["M9", 200.0, 100.0],
    ["M9", 200.0, 150.0],
    ["M9", 200.0, 200.0],
    ["M9", 200.0, 250.0],
    ["M9", 200.0, 300.0],
    ["M9", 200.0, 350.0],
    ["M9", 250.0, 50.0],
    ["M9", 250.0, 100.0],
    ["M9", 250.0, 150.0],
    ["M9", 250.0, 200.0],
    ["M9", 250.0, 250.0],
    ["M9", 250.0, 300.0],
    ["M9", 250.0, 350.0],
    ["M9", 300.0, 50.0],
    ["M9", 300.0, 100.0],
    ["M9", 300.0, 150.0],
    ["M9", 300.0, 200.0],
    ["M9", 300.0, 250.0],
    ["M9", 300.0, 300.0],
    ["M9", 300.0, 350.0],
    ["M9", 350.0, 50.0],
    ["M9", 350.0, 100.0],
    ["M9", 350.0, 150.0],
    ["M9", 350.0, 200.0],
    ["M9", 350.0, 250.0],
    ["M9", 350.0, 300.0],
    ["M9", 350.0, 350.0],
    ["M9", 400.0, 50.0],
    ["M9", 400.0, 100.0],
    ["M9", 400.0, 150.0],
    ["M9", 400.0, 200.0],
    ["M9", 400.0, 250.0],
    ["M9", 400.0, 300.0],
    ["M9", 400.0, 350.0],
]
sources.VSS = [
    ["M9", 25.0, 25.0],
    ["M9", 25.0, 75.0],
    ["M9", 25.0, 125.0],
    ["M9", 25.0, 175.0],
    ["M9", 25.0, 225.0],
    ["M9", 25.0, 275.0],
    ["M9", 25.0, 325.0],
    ["M9", 75.0, 25.0],
    ["M9", 75.0, 75.0],
    ["M9", 75.0, 125.0],
    ["M9", 75.0, 175.0],
    ["M9", 75.0, 225.0],
    ["M9", 75.0, 275.0],
    ["M9", 75.0, 325.0],
    ["M9", 125.0, 25.0],
    ["M9", 125.0, 75.0],
    ["M9", 125.0, 125.0],
    ["M9", 125.0, 175.0],
    ["M9", 125.0, 225.0],
    ["M9", 125.0, 275.0],
    ["M9", 125.0, 325.0],
    ["M9", 175.0, 25.0],
    ["M9", 175.0, 75.0],
    ["M9", 175.0, 125.0],
    ["M9", 175.0, 175.0],
    ["M9", 175.0, 225.0],
    ["M9", 175.0, 275.0],
    ["M9", 175.0, 325.0],
    ["M9", 225.0, 25.0],
    ["M9", 225.0, 75.0],
    ["M9", 225.0, 125.0],
    ["M9", 225.0, 175.0],
    ["M9", 225.0, 225.0],
    ["M9", 225.0, 275.0],
    ["M9", 225.0, 325.0],
    ["M9", 275.0, 25.0],
    ["M9", 275.0, 75.0],
    ["M9", 275.0, 125.0],
    ["M9", 275.0, 175.0],
    ["M9", 275.0, 225.0],
    ["M9", 275.0, 275.0],
    ["M9", 275.0, 325.0],
    ["M9", 325.0, 25.0],
    ["M9", 325.0, 75.0],
    ["M9", 325.0, 125.0],
    ["M9", 325.0, 175.0],
    ["M9", 325.0, 225.0],
    ["M9", 325.0, 275.0],
    ["M9", 325.0, 325.0],
    ["M9", 375.0, 25.0],
    ["M9", 375.0, 75.0],
    ["M9", 375.0, 125.0],
    ["M9", 375.0, 175.0],
    ["M9", 375.0, 225.0],
    ["M9", 375.0, 275.0],
    ["M9", 375.0, 325.0],
    ["M9", 425.0, 25.0],
    ["M9", 425.0, 75.0],
    ["M9", 425.0, 125.0],
    ["M9", 425.0, 175.0],
    ["M9", 425.0, 225.0],
    ["M9", 425.0, 275.0],
    ["M9", 425.0, 325.0],
]
