include = "signoff/mrt_top.limits.toml"
design = "designs/mrt_top.json"

# where the tile's abstract and timing views are read from
[vars]
tile_views = "build/mrt_tile"

[files]
synth = "build/mrt_top/1_synth.v"
odb = "build/mrt_top/6_final.odb"
gds = "build/mrt_top/6_final.gds"

# The project's port entries: the locked budgets hold in mode func, and the
# same figures stand in mode shift, where every clock runs at 10 ns
[[timing.port]]
name = "ctx_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# scan chains, a quarter of the core period
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# fabric reset, from the SoC's reset controller within 500 ps of fab_clk
[[timing.port]]
name = "fab_rst_n"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fab_clk"
driver = "BUFx2_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/mrt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrt_top.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after placement"

# Clock-domain crossings (Specification, AHB crossing and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["core_irq_q", "u_ahb_slave.fab_req", "u_cfg_bridge.core_ack", "u_cfg_bridge.core_reset_state"]
reason = "request and acknowledge of the four-phase AHB handshake, the interrupt and the core reset state, each through two plain flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["g_lane[*].u_port_reset_sync.meta_q", "g_lane[*].u_port_reset_sync.sync_q", "u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q"]
modes = ["func"]
reason = "asserted asynchronously and released through two stages, in the core synchronizer and in each lane's port reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.fab_addr", "u_ahb_slave.fab_write", "u_ahb_slave.fab_wdata"]
reason = "held address and data, loaded before the request rises and stable until the acknowledge returns; the core side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.core_rdata", "u_cfg_bridge.core_error"]
reason = "the core side's response, loaded before the acknowledge rises and held until the request falls; the slave takes it on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike and tells them from IDLE and BUSY by bit 1 alone (Interface, Top ports)"

[[macro]]
name = "mrt_tile"
lef = "$tile_views/mrt_tile.lef"
lib = { slow = "$tile_views/mrt_tile_slow.lib", typical = "$tile_views/mrt_tile_typical.lib", fast = "$tile_views/mrt_tile_fast.lib" }
gds = "build/mrt_tile/6_final.gds"

# Static drop from the bumps of the Integration notes, section "Power feed
# points": one column per M9 strap pair, rows 50 um apart, nets alternating.
# Each SRAM draws its planned power on top of what its Liberty view gives.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8
sources.VDD = [
  ["M9", 10.54, 34.4],
  ["M9", 10.54, 134.4],
  ["M9", 60.54, 84.4],
  ["M9", 110.54, 34.4],
  ["M9", 110.54, 134.4],
  ["M9", 160.54, 84.4],
  ["M9", 210.54, 34.4],
  ["M9", 210.54, 134.4],
  ["M9", 260.54, 84.4],
  ["M9", 310.54, 34.4],
  ["M9", 310.54, 134.4],
  ["M9", 360.54, 84.4],
  ["M9", 410.54, 34.4],
  ["M9", 410.54, 134.4],
  ["M9", 460.54, 84.4],
  ["M9", 510.54, 34.4],
  ["M9", 510.54, 134.4],
  ["M9", 560.54, 84.4],
  ["M9", 610.54, 34.4],
  ["M9", 610.54, 134.4],
  ["M9", 660.54, 84.4],
  ["M9", 710.54, 34.4],
  ["M9", 710.54, 134.4],
  ["M9", 760.54, 84.4],
  ["M9", 810.54, 34.4],
  ["M9", 810.54, 134.4],
  ["M9", 860.54, 84.4],
]
sources.VSS = [
  ["M9", 8.54, 84.4],
  ["M9", 58.54, 34.4],
  ["M9", 58.54, 134.4],
  ["M9", 108.54, 84.4],
  ["M9", 158.54, 34.4],
  ["M9", 158.54, 134.4],
  ["M9", 208.54, 84.4],
  ["M9", 258.54, 34.4],
  ["M9", 258.54, 134.4],
  ["M9", 308.54, 84.4],
  ["M9", 358.54, 34.4],
  ["M9", 358.54, 134.4],
  ["M9", 408.54, 84.4],
  ["M9", 458.54, 34.4],
  ["M9", 458.54, 134.4],
  ["M9", 508.54, 84.4],
  ["M9", 558.54, 34.4],
  ["M9", 558.54, 134.4],
  ["M9", 608.54, 84.4],
  ["M9", 658.54, 34.4],
  ["M9", 658.54, 134.4],
  ["M9", 708.54, 84.4],
  ["M9", 758.54, 34.4],
  ["M9", 758.54, 134.4],
  ["M9", 808.54, 84.4],
  ["M9", 858.54, 34.4],
  ["M9", 858.54, 134.4],
]
