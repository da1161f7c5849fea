# Settings of the top's post-route ECO stage (flow/scripts/eco.tcl), read
# by that stage alone, so that a change here reruns only the ECO and what
# follows it.

# The clock balance on the extracted parasitics ahead of the hold repair
# (flow/scripts/eco_clock.tcl)
set ::env(MRT_ECO_CLOCK) 1

# Every net is routed again from its guides: the level's first route stops
# early (MRT_ROUTE_END_ITER in flow/mrt_top/backend.tcl), and a route around
# the old wires took 92 minutes in run "top 16" against 57 for the full
# first route of run "top 14" (77.5 from the guides in run "top 17"). The
# hold repair is then judged on wires that the route replaces.
set ::env(MRT_ECO_REROUTE_ALL) 1

# The tile's port registers, as the flat timing of run "top 14" measured
# them at SS: their mean lay 260.4 ps after the tile's clock pin in every
# lane (260.3 to 260.4), and the earliest of them 12.9 ps before that mean.
set ::env(MRT_ECO_TILE_PORT_PS) 260.4
set ::env(MRT_ECO_TILE_PORT_MIN_PS) -12.9

# Chain cells: two drive strengths in the two threshold flavours that the
# level uses, so that a chain can be trimmed by a few ps.
set ::env(MRT_ECO_CLOCK_CELLS) {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL}
set ::env(MRT_ECO_CLOCK_TOLERANCE_PS) 4

# The SRAM's hold time is met by the hold repair after the balance; the
# lead keeps the pin ahead of its earliest driver, as the flat timing asks.
# With a lead of 4 ps, run "top 15" planned the pins 0.3 to 6.3 ps ahead,
# and the routed pins came up to 4.3 ps behind at SS on flat timing: the
# lead now covers that error. The drivers of most SRAMs spread over more
# than 20 ps, so the window stays open either way.
set ::env(MRT_ECO_SRAM_LEAD_PS) 10

# The top's own port registers: the lanes' and the core's reset
# synchronizers of core_clk
set ::env(MRT_ECO_PORT_REGISTERS) {{^g_lane\\\[\d\\\]\.u_port_reset_sync/} {^u_core_reset_sync/}}
set ::env(MRT_ECO_REHANG_UM) 40

# Hold margin of the repair, and endpoints that the repair leaves under it
# get a BUFx2 each, up to three rounds. In run "top 15" the repair left the
# input port res_valid[7] to lane 7's tile at -11.7 ps (RSZ-0064), and the
# flat timing of the tile's inside read 4.3 ps less than the top's own.
# In run "top 17" the route that replaced every wire took that endpoint
# from the margin of 8 ps to +0.8 ps, and the flat timing read -3.3 ps.
# The margin covers both steps, 8.7 ps and 4.3 ps, with a few ps to spare.
set ::env(MRT_ECO_HOLD_MARGIN_PS) 16
set ::env(MRT_ECO_MEND_MARGIN_PS) 16
