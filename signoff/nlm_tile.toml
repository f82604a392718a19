include = "signoff/nlm_tile.limits.toml"
design = "designs/nlm_tile.json"

[files]
synth = "build/nlm_tile/1_synth.v"
odb = "build/nlm_tile/13_final.odb"
gds = "build/nlm_tile/13_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlm_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis"

# Port budgets, derived in the physical design notes from the top's cycle split
[[timing.port]]
name = ["col_in_*", "chain_in_*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.1, 6.068]

[[timing.port]]
name = ["col_out_*", "chain_out_*", "scan_out*"]
modes = ["func"]
output_ns = [-0.15, 6.068]

[[timing.port]]
name = ["ret_in_*"]
modes = ["func"]
input_ns = [0.1, 3.184]

[[timing.port]]
name = ["ret_out_*"]
modes = ["func"]
output_ns = [-0.05, 3.184]

[[timing.port]]
name = ["col_in_*", "chain_in_*", "scan_in*"]
modes = ["shift"]
input_ns = [0.1, 38.55]

# The reset through the bypass in shift mode: half the period, the top the
# other half
[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.1, 20.0]

[[timing.port]]
name = ["col_out_*", "chain_out_*", "scan_out*"]
modes = ["shift"]
output_ns = [-0.15, 38.55]

[[timing.port]]
name = ["ret_in_*"]
modes = ["shift"]
input_ns = [0.1, 19.43]

[[timing.port]]
name = ["ret_out_*"]
modes = ["shift"]
output_ns = [-0.05, 19.43]

# tile_id is tied to a constant at the top: the nominal budget of the test controls
[[timing.port]]
name = ["tile_id*"]
input_ns = [0.1, 2.0]
