include = "signoff/mrt_tile.limits.toml"
design = "designs/mrt_tile.json"

[files]
synth = "build/mrt_tile/1_synth.v"
odb = "build/mrt_tile/6_final.odb"
gds = "build/mrt_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrt_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrt_tile.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after placement"
