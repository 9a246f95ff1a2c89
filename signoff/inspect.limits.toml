# Switched inspection partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 38000                      # twice the switched estimate of 19,000

[limits]
ir_drop_pct = 0.6                  # partition's share of the 1.6% at peak power

[routing]
top_layer = "Metal5"               # TopMetal1 above the partition carries the top level's grid
top_supply_layer = "Metal5"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["on", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["on", "shift", "mbist"]
uncertainty_ns = [0.05, 0.25]
