# Settings of the top's second post-route stage (5_4_hold, flow/scripts/eco.tcl
# again), read by that stage alone.
#
# The ECO stage before it repairs hold to its margin on the measuring
# route's wires and then routes every net again. That route moves the
# worst endpoints: by 7.2 ps in run "top 17", 6.6 ps in run "top 18" and
# 18.3 ps in run "top 19", where two inputs of node SRAMs (lanes 2 and 0)
# came out at -2.2 and +1.4 ps at FF on the flow's extraction and every
# other endpoint above +6 ps. This stage measures hold again on the routed
# wires, repairs the endpoints under its margin, and routes only the nets
# that changed, so its own step is that of a few nets. A database that
# already holds hold at the margin, with no slew or capacitance violator,
# passes unchanged.

# No clock balance here: the clock stays as the ECO stage left it.
set ::env(MRT_ECO_CLOCK) 0

# Only the changed nets lose their wires.
set ::env(MRT_ECO_REROUTE_ALL) 0

# Flat timing read hold 3.5 ps lower than the top's own timing in run
# "top 18" (inside the tiles); the margin covers that and the route's
# step on a few nets.
set ::env(MRT_ECO_HOLD_MARGIN_PS) 8
set ::env(MRT_ECO_MEND_MARGIN_PS) 8
