include = ["signoff/enforcer.limits.toml", "signoff/enforcer_taps.toml"]
design = "design.json"

# axil_clk is clk divided by two outside the block, with rising edges aligned.
related_clocks = [["clk", "axil_clk"]]

# A design of this size needs longer than the default time-outs.
patience = 3

# The partition's views: routed by default, placed in CI (-D views=build/inspect/placed).
[vars]
views = "build/inspect"

[files]
synth = "build/enforcer/synth.v"
def = "build/enforcer/final.def"
gds = "build/enforcer/final.gds"

# RELEASE 1.3'S FLOORPLAN
# The top is laid out again from its RTL on release 1.3's floorplan, which make rebuilds from commit 590d124.
# Its cells, clock tree and wires are new, so the start keeps the top's edge as the chip sees it: ports, pin
# shapes, pin order and outline. make floorplan-start holds the partition, the hold buffers and the supply grid
# to the release's.
[frozen]
start = "build/start/src/build/enforcer/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "inspect"
lef = "$views/inspect.lef"
gds = "build/inspect/final.gds"
lib = { slow = "$views/inspect_slow.lib", typical = "$views/inspect_typical.lib", fast = "$views/inspect_fast.lib" }

# MODES
[[mode]]
name = "on"
sdc = ["constraints/enforcer/on.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/enforcer/off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enforcer/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/enforcer/mbist.sdc"]

# TEST PORT BUDGETS
# Scan ports and the BIST results are timed against clk with half a functional cycle outside; the shift
# mode's SDC gives the scan ports half of its 40 ns cycle.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["on", "off", "shift", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
modes = ["on", "off", "shift", "mbist"]
output_ns = [0.0, 4.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pwr_bypass_req", "pwr_rail_good", "mbist_en"]
reason = "board handshake and BIST request, asynchronous at the pins"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["on", "off", "mbist"]
reason = "rst_n asserts at once in the clk domain and at the AXI4-Lite readies, and axil_rst_n at once at the AXI4-Lite handshake. The configuration registers, which the clk domain reads, take axil_rst_n through two stages on both edges. Both are released through their synchronizers."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first placement"

# DECKS
# The kit's extra rules run on one core for over an hour at this die size. The runs take the main rules, as
# the release bar does for a design over 10,000 cells.
[decks]
extra_rules = false

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wdata[24]", "axil_wdata[25]",
  "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]"]
reason = "registers are word-aligned, and no register has bits above 23, so the low address bits, the top data byte and its strobe are not read"

# POWER
# The feed points are the chip's TopMetal2 taps, which the grid stage writes from the outline into the
# included file.
[power]
mode = "on"
workload = "+test=workload"

# MORE BENCH RUNS
# The design's bench holds the twelve runs allowed. These runs add the memory fault hooks, which reach the
# macros' models and so stay out of the design's own bench.
[[extra_bench]]
top = "enforcer_tb"
files = ["tb/frame_pkg.sv", "tb/frame_builder.sv", "tb/tcp_endpoint.sv", "tb/enforcer_model.sv", "tb/stream_source.sv",
  "tb/tag_source.sv", "tb/ingress_monitor.sv", "tb/stream_sink.sv", "tb/axil_master.sv", "tb/power_driver.sv",
  "tb/sram_fault.sv", "tb/enforcer_tb.sv"]
plusargs = ["+test=mbist_faults", "+test=mbist_faults_off"]
