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
if {$::env(MRT_STAGE) eq "5_1_grt"} {
  set ::env(HOLD_SLACK_MARGIN) 35
}

# Routing
set ::env(MRT_SIGNAL_LAYERS) M2-M7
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
set ::env(MRT_SRAM_LEAD_PS) 10
