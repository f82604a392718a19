include = "signoff/nlm_tile.limits.toml"
design = "designs/nlm_tile.json"

[files]
synth = "build/nlm_tile/1_synth.v"
odb = "build/nlm_tile/6_final.odb"
gds = "build/nlm_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlm_tile.shift.sdc"]

# The top's bench drives the tile, so the top's memories need their models here
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis"
