# Release 1.2: the format error flag as an ECO on release 1.1's routed top
include = "signoff/nlm_top.limits.toml"
design = "designs/nlm_top_eco.json"

[files]
synth = "build/nlm_top_eco/1_synth.v"
odb = "build/nlm_top_eco/final.odb"
gds = "build/nlm_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["build/nlm_top_eco/source/constraints/nlm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/nlm_top_eco/source/constraints/nlm_top.shift.sdc"]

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

# Release 1.1's routed top, which the ECO may add to but not disturb
[frozen]
start = "build/nlm_top/13_final.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
except = ["_18571_", "_19720_", "_19721_", "_18306_"]
reason = "release 1.2 is a functional ECO on release 1.1's routed top, which adds cells beside the logic that they join and moves no released cell, with these exceptions: _18571_, _19720_ and _19721_ fed only the D inputs of u_apb_regs.error_q and apb_prdata[3], whose logic the patch replaces, and are removed; _18306_ was resized up by the repair round and the legalizer shifted it one row to the nearest free site"

# Targets of the ECO, from the patch's size: 8 registers, 80 gates and
# three stream input buffers, with room for one round of repair (buffers,
# hold cells and diodes) of up to 58 cells. The patch joins 52 released
# nets, and the clock leaves, resets, scan links, the repair and the antenna
# rounds touch a few hundred more at most. Only the resized gate named under
# [frozen] may move.
[[goal]]
figure = "cells_added"
max = 149

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 600
