# Mookaite-DES chip: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
# the requirements set every target at the slow corner, the static drop included
corner = "slow_1p08V_125C"
macro_mw.coax_frontend = 24.0

[[timing.clock]]
name = "word_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "spi_clk"
modes = ["func"]
period_ns = 100.0

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0

[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [-1.0, 4.5]
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [-1.0, 4.5]
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 50.0]
against = "pin"

[[goal]]
figure = "bench_output_mpix_per_s"
min = 147.0

[[goal]]
figure = "die_area_um2"
max = 6708100.0
