# The top with the ECO ahb_crossing: its RTL, bench and constraints are the
# frozen ones with eco/ahb_crossing/design.patch applied, in a copy that
# make eco-tree writes. Same limits and the same name as the frozen top.
include = ["signoff/mrt_top.limits.toml", "signoff/mrt_top.common.toml"]
name = "mrt_top"
design = "build/eco/ahb_crossing/designs/mrt_top.json"

[[mode]]
name = "func"
sdc = ["build/eco/ahb_crossing/constraints/mrt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/ahb_crossing/constraints/mrt_top.sdc"]

# The ECO is a new run of the top from the patched sources. Its ports, pins
# and outline are those of the frozen design's floorplan (make
# top-frozen-floorplan).
[frozen]
start = "build/mrt_top_frozen/2_2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO changes the AHB crossing and the SRAM hold derate inside the top and keeps its interface and floorplan"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.core_rdata", "u_cfg_bridge.core_error"]
reason = "the core side's answer, loaded only with an answer (never in a core reset) before the acknowledge rises, and held until the request falls and a new request edge is answered; the slave takes it on the synchronized acknowledge"
