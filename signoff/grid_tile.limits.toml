kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_map"
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_map"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline fixed at RTL freeze: 1610.40 x 1073.52 um, 1.5:1, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 1728700
max = 1728900
