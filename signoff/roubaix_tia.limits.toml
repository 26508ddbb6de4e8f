# roubaix_tia: the chip, with its pad ring, its own logic and four tia_group partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.218]

[[timing.clock]]
name = "res_clk*"
modes = ["func"]
period_ns = 14.544
uncertainty_ns = [0.05, 0.436]

[[timing.clock]]
name = "cap_clk*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# capture data from the pin front ends: they change 1.0 to 4.5 ns after each cap_clk edge
[[timing.port]]
name = "cap_data*"
modes = ["func"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"
driver = "sg13g2_buf_8"

# result port to the FPGA: 6.0 ns setup and 1.0 ns hold at its pins, on the forwarded res_clk
[[timing.port]]
name = "res_data*"
modes = ["func"]
output_ns = [-1.0, 6.0]
against = "pin"
load_ff = 5000

[[timing.port]]
name = "res_valid"
modes = ["func"]
output_ns = [-1.0, 6.0]
against = "pin"
load_ff = 5000

# forwarded clock and SPI data out, into the same board load
[[timing.port]]
name = "res_clk"
modes = ["func"]
load_ff = 5000

[[timing.port]]
name = "spi_miso"
modes = ["func"]
load_ff = 5000

[[goal]]
figure = "bench_edges_per_kcycle"
min = 1000

# outline: the die around the 2 x 2 partition array, the top's band and the pad ring
# at RTL freeze (about 12.75 mm2), with about 1% in hand
[[goal]]
figure = "die_area_um2"
max = 12900000

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
