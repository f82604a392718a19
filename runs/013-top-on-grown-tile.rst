Top: routed on the grown tile
=============================

The top on the views of the tile of record 010, with the flow of commit
8029404 (strip of 40 rows, Metal2 derated by 0.3, the flow-only exception on
``scan_en``'s paths to ``pclk``). Die 4019.52 x 1266.30 um, core
4000.32 x 1251.18 um.

A first attempt of this flow without the exception (commit 5e0d406) reached
global route with ``scan_en -> u_cfg_sync`` and ``scan_en -> u_apb_regs``
at -6.7 ns (98 endpoints): with ``scan_en`` free in the flow, its paths to
``pclk``'s flops have no common period with ``clk``. Repair could not mend
them, global route took over ten minutes in repair, and the detailed route's
gate (setup within 0.15 ns) would have refused the result. It was stopped,
and the top's tree and global-route stages now drop those paths, which do not
exist in any sign-off mode.

Clock tree (slow corner, placement estimates)::

  clock fanout splits: 10
  241 leaves, mean arrival 3.437 to 4.273 ns, tiles' registers at about 3.528 ns, target 3.849 ns
  round 1: 392 buffers added, 198 leaves padded with 392 in all: mean arrival 3.238 to 3.760 ns
  round 2: 877 buffers added, 238 leaves padded with 1269 in all: mean arrival 3.684 to 3.902 ns
  round 3: 14 buffers added, 238 leaves padded with 1283 in all: mean arrival 3.749 to 3.902 ns
  5 buffers ahead: tile clk pins 2.453 2.463 2.456 2.459 ns, tile registers at about 3.698 ns
  453 hold buffers, 153 port hold delay cells
  9_cts.txt: wns -0.356 tns -1.717

Global route (53 seconds)::

  antenna diodes at tile edges: 360
  overflow 0, wns +0.015, hold +0.050 (after repair, global-route estimates)

Detailed route (8 threads, about 27 minutes beside a CI run): 11,081
violations after the first pass, 0 after the eleventh, then one antenna round;
at the end 0 router violations and 1 antenna net by OpenROAD's own check.
The final stage renamed 14 nets apart from their instances (the trunk's and
the memory branch's), and wrote the GDS with the tile's and the memories'
layouts merged.

The final stage's own timing report is not used: it applies no flow-only
exception, so it shows ``scan_en``'s paths to ``pclk``, and it reports the
typical corner (record 011).

``signoff run signoff/nlm_top.toml -j 10 --record --out
build/signoff/nlm_top``, with the pending list of the time (written before
the top was routed, so rows that cover nothing show as failures and misses
under old rows as OPEN). The items, not the verdict, are what count here::

  FAIL  structure    4 of 6 items passed
        fail constant_output: 10 constant outputs not listed under [[allow]]: apb_prdata[10] ... and 5 more
        fail unread_input: 10 unread inputs not listed under [[allow]]: apb_pwdata[10] ... and 5 more
  PASS  equiv        6 of 6 items passed
  FAIL  electrical   11 of 19 items passed
        fail slew/func/slow_1p08V_125C: 14 pins over; worst u_line1.g_memory[2].u_sram.u_macro/A_WEN 0.679 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 15 pins over; worst _16475_/Y 385.5 fF (at most 300), u_line1.read_data[2]$_DFF_P_/Q 336.3 fF
        fail capacitance/func/typ_1p20V_25C: 8 pins over; ... u_line1.g_memory[1].u_sram.u_macro/A_DOUT[11] 88.88 fF (at most 64)
  OPEN  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.89195 ns, u_scheduler.phase[0]$_DFF_PN0_/Q to u_block_tags.g_entry[3].u_gate.u_cell/GATE; 120 of 7289 endpoints miss, by 27.89 ns in all
  OPEN  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: _08557_ on Metal3 at _14033_/A (ratio 207.55, at most 200.00)
  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 39 crossings with no [[crossing]] entry: presetn to u_preset_sync.stage2, rst_n to u_reset_sync.stage2, u_cfg_sync.acknowledge to u_cfg_sync.u_acknowledge_sync.stage1 and 3 more
  FAIL  gatesim      12 of 24 items passed
        fail final/test=workload: fails from seed1: %Error: nlm_tile.sv:98: Assertion failed in nlm_top_tb.dut.u_u_tile0
        (all twelve runs fail on the final netlist, at 4,000 ps; all pass on the synthesized one)
  FAIL  rtl          4 of 6 items passed
        fail registers: 96 of 3147 registers' next states differ from the RTL: u_overlap_average.block_first_col[0] ... and 91 more
        fail macros: 143 of 2038 macro inputs differ from the RTL: u_row_memory.u_macro/A_BM[0] ... and 138 more
  PASS  power, ir, parasitics, corners, constrained, exceptions, sdc, bench, coverage

The run ended after 54 minutes (DRC most of it)::

  SIGNOFF FAIL nlm_top (not signed off): 14 passed; failed: gatesim, rtl, structure, crossings, placement,
  macros, grid, routing, drc, lvs, parasitics, clocks, electrical; open: antenna, slack, levels

DRC, placement, grid, routing, macros, LVS, parasitics and clocks had
nothing failing (only their old pending rows, now removed). The run's
figures are in ``runs/signoff.csv`` (``--record``). Against the first top run (record 011), the naming
fix let ``equiv``, ``power``, ``ir`` and ``parasitics`` run and pass, the
flow's ``scan_en`` buffering and fanout split cleared the slew and fanout
misses, and setup improved from -1.218 to -0.892 ns.

What followed in this session: the structure check's items are the register
map's unused bits, ``apb_pready`` (no wait states) and ``s_axis_tlast``
(not used, as the specification says); they are now listed under
``[[allow]]`` with those reasons, and ``--only structure`` then passed
(7 of 7). The rest stands in ``signoff/pending``.

Not understood yet: the final netlist fails gate-level simulation and the
register comparison while the synthesized one passes and the two netlists
are equivalent by the command's own ``equiv``. The tile, built by the same
flow stages, passed both. What the top alone adds after synthesis: the
memory clock branch, the tile trunk, about 1,300 leaf pads, the fanout
split on clock nets, the diodes at the tile edges and the net renaming in the
final stage. One reading is a zero-delay race: the tile is simulated as its
RTL, clocked straight from its pin, while the top's registers sit behind
some twenty buffers, so in a simulation without delays the tile's outputs
can change before the top's registers take their edge. That would not
explain the register comparison, which has no time in it. The command's
help says that the comparison most often fails because the layout is older
than the RTL; here the top was synthesized from the frozen RTL in the same
run. An earlier difference between Yosys's reading of the RTL and
Verilator's (a variable part-select in ``stream_out``, rewritten before the
freeze) is another candidate, since the register comparison reads the RTL with
Yosys. Neither reading was tested.

The project's own checks on this top and the tile of record 010
(``scripts/hier`` and the two simulations, run by hand in the order of
``make signoff``; the flat sessions read the sign-off run's netlists and
parasitics)::

  flat_timing: FAIL, 1 misses
    slow func: setup wns -0.892 tns -27.894 (120 endpoints), hold wns 0.120, 4 tiles, 0 loaded drivers without parasitics
    slow shift: setup wns 26.391, hold wns 0.121
    fast func: setup wns 2.426, hold wns 0.022
    fast shift: setup wns 28.430, hold wns 0.022
  clock_tree: FAIL, 1 misses: slow func: skew 1.068 ns over 0.600
    slow func top 2934 registers, latency 2.458 to 3.503 ns; tiles 3.165 to 3.526 ns; memories 1.332 to 1.539 ns
    fast func: skew 0.496 ns, insertion 1.600 ns
  hold_buffers: PASS: nlm_tile 0.96%, nlm_top 4.50% against under 8.0%
  utilization: FAIL, 1 misses: nlm_tile 58.39% (target 58.0%), nlm_top 48.78% (target 52.0%)
  channels: PASS: 3 channels at most 12.0 um, 684 pin pairs
  tm2_spacing: PASS: 5.0 um beside lines wider than 5.0 um over runs above 50.0 um
  four_state nlm_top: FAIL, netlist: X in reset, 3007 of 4365 samples with X or Z, 0 of 8 beats out;
    RTL: not run, Icarus cannot read it (rtl/top/apb_regs.sv:48: "inside" expressions not supported yet)

Flat hold is met at both corners (+0.022 ns at fast), the tile's output
hold miss of record 010 included: the budget at the tile's port is more
pessimistic than the top's real load there.

The clock tree check shows that the leaf balancing, judged on placement
estimates, does not hold after routing: the estimates put the padded leaves
at 3.75 to 3.90 ns, and extraction puts the top's registers at 2.46 to
3.50 ns. Balancing wants extracted clock nets, after global route at the
least.

The first top scan-shift simulation stopped on Verilator's warnings about
the tree builder's dummy loads, whose outputs are open (395 PINMISSING); the
script now allows that warning, and then::

  chain 4 (99 flops): shift: 4925 bits match; presetn low: 4982 bits match; rst_n low: 4982 bits match; shift again: 4982 bits match
  scan_shift nlm_top: PASS, chains of 4849,4850,4849,4854,99 flops in 12_final shift exactly, 114 s
