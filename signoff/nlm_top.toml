include = "signoff/nlm_top.limits.toml"
design = "designs/nlm_top.json"

[files]
synth = "build/nlm_top/1_synth.v"
odb = "build/nlm_top/6_final.odb"
gds = "build/nlm_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlm_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "nlm_tile"
lef = "build/nlm_tile/nlm_tile.lef"
gds = "build/nlm_tile/6_final.gds"
lib = { slow = "build/nlm_tile/nlm_tile_slow.lib", fast = "build/nlm_tile/nlm_tile_fast.lib", typical = "build/nlm_tile/nlm_tile_typ.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis"
