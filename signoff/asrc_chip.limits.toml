kind = "block"
kit = "ihp-sg13g2"
cells = 150

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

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

# RECEIVE PORTS
[[timing.port]]
name = "rx*_bclk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rx*_sdin"
modes = ["func"]
input_ns = [2.0, 12.0]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "rx*_fsync"
modes = ["func"]
input_ns = [2.0, 12.0]
driver = "sg13g2_buf_4"
against = "pin"

# CORE CLOCK
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

# TRANSMIT PORTS
[[timing.port]]
name = "tx*_bclk"
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = "tx*_sdout"
modes = ["func"]
output_ns = [0.0, -8.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "tx*_fsync"
modes = ["func"]
output_ns = [0.0, -8.0]
load_ff = 10000
against = "pin"

# STATUS OUTPUTS
[[timing.port]]
name = ["irq", "lock"]
modes = ["func"]
output_ns = [0.0, -8.138]
load_ff = 10000
against = "pin"

# THROUGHPUT
[[goal]]
figure = "bench_max_compute_cycles"
max = 1536

[[goal]]
figure = "bench_cycles"
max = 50000

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 7429000
