kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rx*_bclk"
modes = ["func"]
period_ns = 40.669
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tx*_bclk"
modes = ["func"]
period_ns = 40.69
uncertainty_ns = [0.05, 0.25]

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 3863600
