include = ["signoff/mrt_top.limits.toml", "signoff/mrt_top.common.toml"]
design = "designs/mrt_top.json"

[[mode]]
name = "func"
sdc = ["constraints/mrt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrt_top.sdc"]

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.core_rdata", "u_cfg_bridge.core_error"]
reason = "the core side's response, loaded before the acknowledge rises and held until the request falls; the slave takes it on the synchronized acknowledge"
