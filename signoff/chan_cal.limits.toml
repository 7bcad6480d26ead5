# Channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "CLK_S"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "DCLK*"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "SCAN_CLK"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: 1807.4 x 605.1 um
[[goal]]
figure = "die_area_um2"
max = 1094000
