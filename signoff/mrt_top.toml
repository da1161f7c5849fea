include = "signoff/mrt_top.limits.toml"
design = "designs/mrt_top.json"

[files]
synth = "build/mrt_top/1_synth.v"
odb = "build/mrt_top/6_final.odb"
gds = "build/mrt_top/6_final.gds"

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

[[macro]]
name = "mrt_tile"
lef = "build/mrt_tile/mrt_tile.lef"
lib = { slow = "build/mrt_tile/mrt_tile_slow.lib", fast = "build/mrt_tile/mrt_tile_fast.lib" }
gds = "build/mrt_tile/6_final.gds"
