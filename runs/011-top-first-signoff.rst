Top: first routed run and sign-off run, on the first tile
=========================================================

The top went from synthesis to its final files on the views of the first
routed tile (888.00 um, record 009), with the flow of commit c3f7a54: strip
of 38 rows, the tile trunk aligned after leaf balancing, diodes at the
tiles' edges. Stage times on 4 threads (8 for the router): tree 10 minutes,
global route 26 (most of it repair), detailed route 30::

  delay cells for port hold: 0; 368 hold buffers
  9_cts.txt: wns -0.584 tns -2.491 (u_scheduler -> u_normalizer)
  10_global_route: overflow 0, wns -0.081, hold +0.045
  11_detail_route: violations 0, antennas 0
  leaves 3.106 to 3.414 ns after padding (711 buffers); tile pins 1.918 to 1.927 ns

``signoff run signoff/nlm_top.toml -j 4 --out build/signoff/nlm_top``
(51 minutes, DRC most of it)::

  SIGNOFF FAIL nlm_top (not signed off): 11 passed; failed: gatesim, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc,
  lvs, electrical, record; open: parasitics, slack, clocks, levels

DRC, LVS, antennas, routing, grid, placement and macros had nothing failing;
they are listed as failed only because their pending rows, written before
the top was routed, covered nothing (``nothing fails under the pending row``).

What failed, and its cause:

* ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir``,
  ``gatesim``: Yosys could not read the final netlist::

    final.v:69079: ERROR: Cannot add cell `\\tile_clock_0' because a signal with the same name was already created

  The trunk gave each buffer and its output net one name. The final stage
  now renames such nets (commit 3bb9f24).
* ``parasitics``: the 10 trunk nets had none, the same naming clash.
* ``electrical``: ``scan_en`` unbuffered (3,068 scan enables, as in the
  tile; fixed in the flow since), two gated trees' roots with 16 loads
  (fixed since by the fanout split), and 10 pins over their capacitance,
  among them memory outputs (``u_line2.g_memory[1]`` ``A_DOUT[7]`` 77.6 fF
  against 64 fF) that drive long wires along the strip.
* ``slack``: setup -1.218 ns at the slow corner, ``u_scheduler.slot_index``
  to ``u_normalizer``, 106 endpoints. The path has weak cells on long wires
  (a ``nand2_1`` with 155 fF, 1.22 ns) and two ``dlygate4sd3`` hold buffers
  (0.66 and 0.72 ns) that hold repair put on it. Hold -0.008 ns at fast on
  8 stream inputs.
* ``clocks``: clock-pin slew 247 ps at typical on 55 pins (limit 150 ps),
  the top's registers' skew 0.79 ns.
* ``levels``: the tile's run said FAIL. ``record``: no row yet.

The flow's final report had given setup +1.72 ns: that is sign-off's figure
at the typical corner (+1.725 ns), not the slow one, so the final stage's
own timing report cannot be taken for the slow corner.

Figures: cell area 388,654 um2, 21,934 placed cells, 105,299 cells in all
levels, wire 1,528 mm, clock latency 2.59 ns at slow.

The project's own checks on this run and the first tile (``scripts/hier``,
run by hand in the order of ``make signoff``)::

  flat_timing: CANNOT RUN: slow func: 10 drivers lack parasitics for some of their loads, such as tile_clock_0/X
    (before stopping: slow func: setup wns -1.218 (106 endpoints), hold wns -0.082 tns -4.009 (99 endpoints), 4 tiles)
  clock_tree: CANNOT RUN: slow func: 10 clock-network drivers lack parasitics, such as tile_clock_0/X
  clock_slew: NOT APPLICABLE: the SDCs set no set_max_transition -clock_path
  hold_buffers: PASS: nlm_tile 0.66%, nlm_top 3.34% against under 8.0%
  utilization: FAIL, 2 misses: nlm_tile 68.03% (target 58.0%), nlm_top 54.63% (target 52.0%)
  channels: PASS: 3 channels at most 12.0 um, 684 pin pairs
  tm2_spacing: PASS: 5.0 um beside lines wider than 5.0 um over runs above 50.0 um

The two that could not run stopped on the same trunk nets as sign-off's
parasitics check. Flat hold (-0.082 ns on 99 endpoints) is worse than the
top's own sign-off figure (-0.008 ns), which times the tiles by their views.

``scripts/scan_shift/run.sh nlm_top`` stopped on the same names::

  %Error: .../netlist.v:182069:25: Found definition of 'tile_clock_0' as a CELL but expected a variable
  scan_shift nlm_top: FAIL, error: Verilator build failed
