# Enforcement engine, top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                      # twice the always-on estimate of 12,000

[limits]
ir_drop_pct = 1.0                  # 2% at 1.25x peak power is 1.6% at peak; 1.0% here, 0.6% inside the partition

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["axil_clk"]
modes = ["on", "off", "mbist"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["on", "off", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk", "axil_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["on", "off", "shift", "mbist"]
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS
[[timing.port]]
name = ["mac_*"]
modes = ["on", "off", "shift", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["core_*"]
modes = ["on", "off", "shift", "mbist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["vd_*"]
modes = ["on", "off", "shift", "mbist"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["axil_*"]
modes = ["on", "off", "shift", "mbist"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_rx_frames_per_kcycle"
min = 47.6                         # four 1 Gb/s ports of 64-byte frames: one frame per 21 cycles

[[goal]]
figure = "bench_table_inserts_per_kcycle"
min = 62.5                         # one insert every 16 cycles

[[goal]]
figure = "bench_table_matches_per_kcycle"
min = 62.5                         # one match every 16 cycles

[[goal]]
figure = "bench_decision_latency_max"
max = 10.0                         # cycles from the last header word at the pins

# OUTLINE
# A 1.5:1 die at 52% starting utilization. The frozen RTL synthesizes to about 2.80 mm2 of cells, with their
# scan flops, and macros, so the core is about 5.39 mm2 and the die, with its supply and pin margins, about
# 5.60 mm2. The bounds are 51% and 53.5% of the same content.
[[goal]]
figure = "die_area_um2"
min = 5450000
max = 5710000
