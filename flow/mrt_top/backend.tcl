# mrt_top back-end settings: clock tree, repair, routing and fill

# Clock tree
set ::env(MRT_CTS_ROOT_BUF) BUFx12f_ASAP7_75t_L
set ::env(MRT_CTS_BUF_LIST) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Leaves of 30 sinks in 60 um slewed 137.9 ps at TT against 60 in run
# "top 4"; the tile's 20 in 30 um slewed 56.4 ps in run "tile 5".
set ::env(MRT_CTS_CLUSTER_SIZE) 20
set ::env(MRT_CTS_CLUSTER_DIAMETER) 30
# Leaf nets wider than this are split into clusters (top_clock.tcl).
set ::env(MRT_CTS_SPLIT_UM) 60

# Hold buffers. The platform's list bars every xp cell, the HB delay cells
# among them. At the top's clock tree, with 1,388 SRAM input pins and the
# scan paths between lanes under hold, repair with buffers alone stopped at
# -37.4 ps at the 30% limit (run "top 8", 5,218 buffers); with the HB cells
# free and a 20 ps SRAM lead, a trial on the same placement closed hold at
# +5.2 ps (runs/closure.rst). Only the top frees them, and only from the
# clock tree stage on: the tile and both syntheses keep the platform's list.
set mrt_xp_all {*xp*_ASAP7*}
set mrt_xp_but_hb {A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*}
if {[lsearch -exact $::env(DONT_USE_CELLS) $mrt_xp_all] < 0} {
  error "backend: no '$mrt_xp_all' in DONT_USE_CELLS to narrow: $::env(DONT_USE_CELLS)"
}
set ::env(DONT_USE_CELLS) [lreplace $::env(DONT_USE_CELLS) {*}[lrepeat 2 [lsearch -exact $::env(DONT_USE_CELLS) $mrt_xp_all]] {*}$mrt_xp_but_hb]

# Repair margins in ps
# Hold lost 22 ps on the scan paths between lanes from global route (+9.0
# at FF with a margin of 10) to the extracted final database (-12.6) in run
# "top 4". A margin of 30 ran out of buffers at the clock tree (11,393, with
# 8,125 endpoints under it), so the rest is left to the ECO stage on the
# extracted routed database.
set ::env(HOLD_SLACK_MARGIN) 15
set ::env(SETUP_SLACK_MARGIN) 0
# Scan paths between top registers read 21 ps worse at sign-off than at
# global route in run "top 6" (+1.3 to -20.2 ps at FF), and the ECO stage
# on the routed database did not finish its route in a trial on that run
# (3,119 nets to reroute), so global route repairs to a wider margin.
# With the HB cells free the clock tree stage, on placement parasitics and
# without the incremental reroute that made the repair at global route of
# run "top 7" take over 105 minutes (7,834 endpoints under 35 ps), repairs
# to the wide margin, and global route repairs only what its estimate
# took below 30 ps.
if {$::env(MRT_STAGE) eq "4_cts"} {
  set ::env(HOLD_SLACK_MARGIN) 35
}
if {$::env(MRT_STAGE) eq "5_1_grt"} {
  set ::env(HOLD_SLACK_MARGIN) 30
}
# The ECO stage repairs on parasitics extracted from the routed database,
# which in run "top 10" gave the same hold as sign-off on the paths between
# registers (+1.0 ps at FF, against +1.0): a small margin is left there.
set ::env(MRT_ECO_HOLD_MARGIN_PS) 5

# Port budgets: each stage after the tree reads the SDC again once its
# parasitics are loaded, so that its budgets count from the reference
# register that sign-off picks. Run "top 13" repaired hold on the lane
# inputs against a budget read before any parasitics, with a flow-only
# margin of 15 ps for the gap, and missed setup at sign-off by 32.2 ps on
# them. The tile, signed off on run "tile 7", keeps its first read.
set ::env(MRT_BUDGET_ON_PARASITICS) 1

# Routing
set ::env(MRT_SIGNAL_LAYERS) M2-M7
# The first detailed route is a measuring route: the ECO stage extracts it
# for its clock balance and hold repair, then routes every net again from
# the guides (MRT_ECO_REROUTE_ALL in flow/mrt_top/eco.tcl). The router
# counts its passes from 0 and stops after pass MRT_ROUTE_END_ITER. With 1,
# run "top 17" ran passes 0 and 1 (6,961 and then 639 violations, about 33
# minutes each at 12 threads), and the ECO stage's measurement on it came
# within 0.2 ps of run "top 16"'s on the full route. Pass 0 alone lays
# every net too, and saves the second pass.
set ::env(MRT_ROUTE_END_ITER) 0
set ::env(MRT_CLOCK_LAYERS) M4-M7
set ::env(MRT_LAYER_ADJUSTMENT) {M2 0.45 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set ::env(MRT_FILL_CELLS) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Hold buffers allowed, in percent of the cells
set ::env(MRT_HOLD_BUFFER_PCT) 30

# Timing repair at global route was left out in run "top 3", whose clock
# tree missed hold by 170 ps; with the own trunk it runs again.

# Own trunk from the west entry along the south strip to the middle of the
# tile pins, a balanced tap tree to each lane, and delay at the lanes' roots
# (see top_clock.tcl)
set ::env(MRT_CTS_TRUNK) 1
set ::env(MRT_TRUNK_SPACING_UM) 80
set ::env(MRT_BALANCE_BUF) BUFx2_ASAP7_75t_L
set ::env(MRT_BALANCE_TOLERANCE_PS) 8
# The SRAMs' 50 ps hold time (55 with the derate) against the fast tile and
# top flops that drive them: 10 ps left 1,362 SRAM pins under hold at the
# tree of run "top 8"; 20 was the trial's setting.
set ::env(MRT_SRAM_LEAD_PS) 20
