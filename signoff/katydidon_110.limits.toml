kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 9.09

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 9.090
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "bclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "sclk"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "spi_*"
modes = ["func", "mbist"]
input_pct = [50.0, 70.0]
output_pct = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [2.0, 12.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 12.0]
output_ns = [0.0, 28.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_cycles_per_1000_decisions"
max = 4000

[[goal]]
figure = "die_area_um2"
max = 7122000
