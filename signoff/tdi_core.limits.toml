kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 placed cells
cells = 62000

[limits]
# the die's 3% per rail is shared out, 2% here and 1% at the top
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pix_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "out_clk"
modes = ["func", "bist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# outline from 52% starting utilization at 32 lags (edge 1,944 um), at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 3800000
