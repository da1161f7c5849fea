# Minelauva-MRT top: the specification's limits for the block with its eight tiles
kind = "block"
kit = "asap7"

# the top's own cells, planned about 18,000; the ceiling is twice that
cells = 36000

[limits]
# the 2.5% static drop is shared: 1.75% in the top, 0.75% inside a tile
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated SRAM power at full rate
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# entropy decoder lanes, north edge
[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# inverse-transform lanes, south edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite, west edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# eight tiles, one sample every 28 cycles each for trees up to four levels deep
[[goal]]
figure = "bench_sample_interval"
max = 28

# the 6:1 outline fixed at RTL freeze: 945.918 x 157.68 um
[[goal]]
figure = "die_area_um2"
max = 149153
