# Minelauva-MRT tile: the specification's limits for one hardened tile
kind = "block"
kit = "asap7"

# planned size about 26,000 cells; the ceiling is twice that
cells = 52000

[limits]
# the 2.5% static drop is shared: 0.75% inside a tile, 1.75% in the top
ir_drop_pct = 0.75

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# one sample every 28 cycles for trees up to four levels deep
[[goal]]
figure = "bench_sample_interval"
max = 28

# the tile outline fixed at RTL freeze, from 58% utilization: 76.896 x 144.45 um
[[goal]]
figure = "die_area_um2"
max = 11108
