Release 1.4: one make signoff from a clean clone
================================================

Record 026 built release 1.4 with the targets of ``make signoff`` run one by
one, mending three faults of our own files in between, so it did not sign
the release off as one run. This record is that run: ``make signoff`` once,
uninterrupted, in a fresh clone of commit 7580ed6 with no build folder,
followed by ``make handoff`` and ``make release`` on its databases. All
three passed. Nothing in the RTL, constraints, flow or spares script changed
after record 026's fixes.

How it was run
--------------

The clone was made at 09:14 and ``make signoff`` returned 0 at 13:05
(13,846 s of wall time, 4.5 GB at most in one process). The tile's flow took
1,822 s through its views, the top's 4,111 s through ``13_final`` (1,025 s of
it in the detailed route and 2,231 s in the ECO stage), and the spares 531 s.
The longest sign-off step was the top's DRC at 4,887 s.

The run rebuilt exactly what record 026 built. The netlists and DEF files of
the tile, the top and the top with spares, and the spare list, are equal byte
for byte to those that record 026's run left in its build folder. The top
with spares' GDS has the same size and differs in 1,248 bytes, starting in
the library's write date. We did not compare the GDS files by layout.

Sign-off
--------

::

    SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS nlm_top_spares: 31 passed; not applicable: rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` with ``--record``, and
the file came out unchanged, since every figure equals record 026's. The
goals of the top with spares::

    cells_added    720 (at most 730)
    cells_removed  0 (at most 0)
    cells_moved    0 (at most 0)
    nets_rerouted  700 (at most 4281)

==================================  ===============  ===============
figure                              record 026       record 027
==================================  ===============  ===============
tile setup slow / hold fast (ns)    +0.076 / +0.047  +0.076 / +0.047
top setup slow / hold fast (ns)     +0.015 / +0.063  +0.015 / +0.063
the same without spares (ns)        +0.025 / +0.066  +0.025 / +0.066
skew / insertion, slow (ns)         0.373 / 3.913    0.373 / 3.913
utilization with / without spares   48.31 / 47.06%   48.31 / 47.06%
hold buffers, tile / top            0.96 / 1.95%     0.96 / 1.95%
power at the workload (typical)     225.61 mW        225.61 mW
bench throughput                    29.56 Mpixel/s   29.56 Mpixel/s
==================================  ===============  ===============

The worst setup path is still the ring write mask of ``u_overlap_average``
from ``u_scheduler.phase[1]``. The path table that this run wrote equals
``runs/026-paths.txt`` line for line.

Our own checks
--------------

Every check of ``signoff-checks-spares`` passed on the top with spares::

    scan_shift nlm_top_spares: PASS, chains of 4852,4852,4852,4857,103 flops in final shift exactly, 80 spare flops off the chains as listed, 197 s
    flat_timing: PASS: setup and hold at slow, fast in func, shift
    clock_tree: PASS: skew at most 0.6 ns and insertion at most 4.6 ns at slow, fast in func, shift
    hold_buffers: PASS: nlm_tile 0.96%, nlm_top 1.95% against under 8.0%
    utilization: PASS: nlm_tile 57.89% (target 58.0%), nlm_top 48.31% with its spare cells, 47.06% without (target 52.0%)
    channels: PASS: 3 channels at most 12.0 um, 684 pin pairs (build/nlm_top_spares/final.odb)
    antenna_strict: PASS: antenna ratios with a diode counted only at or below the layer judged (build/nlm_top_spares/final.gds)

The scan-shift self-test (532 s), the floorplan and scan targets with their
two bad copies, TopMetal2 spacing, the four-state check on the RTL and the
netlist with spares, and the path table passed as well. The clock-slew check
reported not applicable, since the constraints set no clock-path slew limit.

Hand-off and release bars
-------------------------

``make handoff`` (8 minutes, beside ``make release``) wrote the views of
the tile and of the top with spares and passed both of its checks::

    lef_pins: PASS: nlm_tile: 472 LEF pins, 662 rectangles against nlm_tile.gds, signal pins on the DEF's tracks
      func fast hold: 1680 pins, Liberty less flat from -0.052 to +0.015 ns, worst pin slack Liberty 0.169, flat 0.185 ns
      func slow setup: 1680 pins, Liberty less flat from -0.315 to -0.014 ns, worst pin slack Liberty 2.058, flat 2.308 ns
    liberty_timing: PASS: Liberty against flat slack at the tile pins in func, shift at slow, fast, report in build/handoff/liberty_timing.txt

``make release`` ran the release bars on the same databases in 22 minutes,
and each run's ``record`` check compared its figures with those that ``make
signoff`` had written::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS nlm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nlm_top_spares: 32 passed; not applicable: rebuilt, faults

In release mode the command leaves out the kit's extra DRC rules on a
design of over 10,000 cells, so its DRC took 878 s on the top where ``make
signoff``'s took 4,887 s.

Not run
-------

* A repair of the 10 ps that the spares' ties cost the worst path, as in
  record 026.
