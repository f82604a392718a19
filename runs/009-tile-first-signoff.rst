Tile: first routed run and first whole sign-off run
===================================================

The tile went from its clock tree through global route, detailed route, the
final files and its three timing views (commit 3c25173; the flow's stages
from 9_cts on had not changed since 1ef8a92 but for the router's layer
option). The first detailed-route attempt stopped at once::

  [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now sets the layers with ``set_routing_layers``. Detailed route
then took 26 minutes on 8 threads: 7,578 violations after the first pass, 0
after the sixth, 19 antenna nets, one repair round, and 0 violations and 0
antenna nets at the end. OpenROAD's own report on extracted parasitics gave
setup +0.39 ns and hold -0.02 ns.

``signoff run signoff/nlm_tile.toml -j 8 --out build/signoff/nlm_tile``
(16 minutes)::

  FAIL  electrical   7 of 19 items passed
        fail slew/func/slow_1p08V_125C: 4125 pins over; worst u_bank_zero.columns[450]$_DFF_P_/SCE 198.8 ns (at most 2.507)
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_lane_sum.pairs_clk/X 16 (at most 8)
  FAIL  slack        40 of 42 items passed
        fail recovery/shift/slow_1p08V_125C: -1.8847 ns (at least 0), rst_n to age[35]$_DFF_PN0_/RESET_B; 44 of 46 endpoints miss
        fail recovery/shift/typ_1p20V_25C: -0.63815 ns (at least 0)
  ERROR record       runs/signoff.csv has no row for nlm_tile
  SIGNOFF FAIL nlm_tile (not signed off): 25 passed; failed: slack, electrical, record

Everything else passed: DRC (0), LVS, antennas, routing, placement, grid,
IR (0.07% drop), clocks (skew 0.20 ns, latency 1.58 ns, slew 65 ps),
parasitics, corners, sdc, constrained, exceptions, crossings, gate-level
simulation, bench, coverage and mutants.

=========================  =========  =========  =========
func, sign-off             slow       typ        fast
=========================  =========  =========  =========
setup slack                +0.237 ns  +0.525 ns  +0.646 ns
hold slack                 +0.151 ns  +0.106 ns  +0.010 ns
=========================  =========  =========  =========

Diagnosis and fixes, for the next run:

* ``scan_en`` reached all 4,125 scan enables with no buffer. The flow read
  the func SDC, whose case analysis holds ``scan_en`` at 0, and repair leaves
  a constant net alone. The flow now lifts that case analysis after reading
  the SDC (sign-off's modes and the timing views keep it), so repair buffers
  the net and hold repair sees the shift paths.
* One gated tree's root, ``clkbuf_0_u_lane_sum.pairs_clk``, drove 16 loads.
  The clock tree stage now splits any clock net with more than 8 loads into
  groups of 8, each behind a buffer.
* In shift mode the reset comes from the top's port through the bypass, to
  every reset pin, and its budget was that of a functional input: 38.55 ns
  of the 40 ns period outside, 1.2 ns inside, against 2.6 ns of reset tree.
  It now gets half the period at the tile (20 ns), the top the other half;
  the tester holds ``rst_n`` steady while it shifts.
* Full runs are made with ``--record`` from now on, and ``runs/signoff.csv``
  is committed with them.

Utilization after routing is 68.0% of the core, over the 58% target; the
tile's size is unchanged in the next run.
