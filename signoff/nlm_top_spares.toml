# The top with spare cells, added to its routed database
include = "signoff/nlm_top.limits.toml"
design = "designs/nlm_top.json"

[files]
synth = "build/nlm_top/1_synth.v"
odb = "build/nlm_top_spares/final.odb"
gds = "build/nlm_top_spares/final.gds"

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
gds = "build/nlm_tile/13_final.gds"
lib = { slow = "build/nlm_tile/nlm_tile_slow.lib", fast = "build/nlm_tile/nlm_tile_fast.lib", typical = "build/nlm_tile/nlm_tile_typ.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis"

# Port budgets in scan shift: the functional delays against the 40 ns period
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports: a quarter of the period of the chain's clock
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 1.879]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 1.879]

[[timing.port]]
name = ["scan_in[4]"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out[4]"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Register map: bits that no register holds read as zero, and write data
# bits that no register takes are ignored (NLM filter interface, registers)
[[allow]]
what = "constant_output"
names = ["apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "register bits that the map leaves unused read as zero"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data bits that the map leaves unused are ignored"

[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the register file answers every transfer with no wait state"


# Configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request"]
to = ["u_cfg_sync.u_request_sync.stage1"]
stages = 2
reason = "request of the four-phase handshake, a pclk flop that enters the two-stage u_request_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.acknowledge", "u_cfg_sync.cfg_loaded"]
to = ["u_cfg_sync.u_acknowledge_sync.stage1", "u_cfg_sync.u_loaded_sync.stage1"]
stages = 2
reason = "acknowledge and loaded flag, clk flops that enter the two-stage u_acknowledge_sync and u_loaded_sync on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.held_set"]
to = ["u_cfg_sync.cfg_width", "u_cfg_sync.cfg_height", "u_cfg_sync.cfg_shift1", "u_cfg_sync.cfg_shift2", "u_cfg_sync.cfg_en1", "u_cfg_sync.cfg_en2"]
reason = "held_set is written by a commit only while the handshake is idle and stays unchanged until the acknowledge returns. The compute copy is clocked through u_compute_gate, whose enable is the synchronized request (u_request_sync.stage2) before the acknowledge flop follows it"

# Format error report
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.format_report"]
to = ["u_apb_regs.u_report_sync.stage1"]
stages = 2
reason = "report of the format error handshake, a clk flop that enters the two-stage u_report_sync on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.format_seen"]
to = ["u_stream_in.u_seen_sync.stage1"]
stages = 2
reason = "acknowledge of the format error handshake, a pclk flop that enters the two-stage u_seen_sync on clk"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage u_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_preset_sync.stage1", "u_preset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage u_preset_sync on pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with test_mode at 1, u_reset_sync and u_preset_sync pass the raw resets to every register with an asynchronous reset in their domain, so that a zero shifted through their stages never resets a register"

# The routed top, to which the spares are added
[frozen]
start = "build/nlm_top/13_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_c*"]
reason = "the spares stage adds spare cells and their tie cells in the gaps of the routed top and moves none of its cells. Every spare flop's clock pin is tied low through its cluster's tie cell, which the clock tree check counts as an added sink, so the spares are excepted while the tree of every other cell is kept"

# Targets of the change, set from the cluster map before the run: 40
# clusters of 13 spares and 5 tie cells (720 cells), and one repair round of
# up to 10 cells. No cell of the routed top may be removed or moved. The
# router may move only its nets with wires on Metal1 to Metal3 in a tie net's
# box (4,281 in the map).
[[goal]]
figure = "cells_added"
max = 730

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4281
