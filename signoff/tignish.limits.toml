kind = "block"
kit = "ihp-sg13g2"

# pads and ties only, the logic is in tdi_core
cells = 200

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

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

# sensor
[[timing.port]]
name = "pix_data*"
modes = ["func", "bist"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = "pix_frame_start"
modes = ["func", "bist"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = "pix_valid"
modes = ["func", "bist"]
input_ns = [1.0, 4.5]

# sort controller, against the forwarded out_clk
[[timing.port]]
name = "out_data*"
modes = ["func", "bist"]
output_ns = [-1.5, 7.5]

[[timing.port]]
name = "out_line*"
modes = ["func", "bist"]
output_ns = [-1.5, 7.5]

[[timing.port]]
name = "out_overflow"
modes = ["func", "bist"]
output_ns = [-1.5, 7.5]

# host
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 22.0]

# scan shift, with the functional pin timing against core_clk
[[timing.port]]
name = "pix_data*"
modes = ["shift"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [-1.5, 7.5]

# The 10 pF board load belongs to the sort controller's port. The host's MISO
# input and trace are taken as 5 pF, inside the tri-state pads' tables, which
# end at 10 pF including the pad's own pin.
[[timing.port]]
name = "spi_miso"
load_ff = 5000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# figures printed by the chip testbench
[[goal]]
figure = "bench_max_frame_cycles"
max = 1150

[[goal]]
figure = "bench_max_latency_cycles"
max = 17

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_bist_cycles"
max = 20000

# outline from the partition's edge plus the pad ring (2,705 um), with room to set the bond pads
# clear of the I/O cells
[[goal]]
figure = "die_area_um2"
max = 7400000
