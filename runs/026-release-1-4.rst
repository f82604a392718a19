Release 1.4: the top laid out anew with the scheduler repair
=============================================================

Release 1.4 carries the scheduler repair of record 025. The change touches
three modules of the top, so we laid the top out anew rather than patch the
routed release 1.3 top: ``rtl/``, ``tb/`` and ``constraints/`` now hold release
1.2's format error change as well (commit f952f84), and the flow builds the
top from them. The spare cells are added to the new routed top by the same
script as in release 1.3. This record gives the run on commit 46d1843 (the flow's inputs
as at 6b19f95, the spares' as at 46d1843).

How it was run
--------------

The build folder started empty. The tile was built through its views by
``make tile-views`` and signed off by ``make signoff-tile`` (7 jobs, at a
lower priority beside the top's flow). The top was built by ``make
top-final``, the spares by ``make spares``, and then the same commands as
``make signoff-run`` ran one by one: the top's timing without spares
(``signoff run signoff/nlm_top.toml --only slack``), the sign-off of the top
with spares, and our own checks of ``signoff-checks-spares``, the checks
that do not read sign-off's output beside the sign-off. This is what ``make
signoff`` does, but not as one uninterrupted run: the top's flow stopped
twice and the spares once on faults of our own files, fixed in between (the
spares' below).

* Synthesis read the folded constraints, which still sourced the shared SDC
  from release 1.2's patched copy under ``build/``; commit 6ec812e points
  them at ``constraints/``.
* The clock tree stage stopped at ``check_setup`` on a combinational loop::

    Warning: There is 1 combinational loop in the design.
      clkbuf_leaf_25_clock_region_0_registers_0_net/X
      clkbuf_leaf_25_clock_region_0_registers_0_net/A
    [ERROR FLW-0003] check_setup reports problems

  With the new netlist the tree builder put a leaf buffer's input on another
  leaf net of its tree, more than 250 um from that net's driver, and
  ``regroup_far_leaves`` (record 018) moved that input, as if it were a
  register, onto the nearest leaf net of the tree: the one that the buffer
  drives. The proc now moves register clock pins only (commit 6b19f95).

Flow
----

==================  =========  ==========  ========  ========================
stage               setup      hold        overflow  note
==================  =========  ==========  ========  ========================
8_detail_place      +0.22      -0.32       --        placement parasitics
9_cts               +0.12      +0.05       --        after repair
10_global_route     +0.109     +0.050      0         after repair (-0.728
                                                     before)
12_eco, before      -0.509     +0.031      --        extracted
12_eco, round 1     +0.011     +0.069      --        79 cells, 22,561 nets
12_eco, round 2     +0.025     +0.066      --        11 cells, 22,663 nets
==================  =========  ==========  ========  ========================

The detailed route took 1,083 s and left no violation and one antenna net,
which the ECO stage's route cleared. The worst paths before the ECO stage's
repair were from ``u_overlap_average`` into ``u_line2``'s memory pins
(-0.509 ns, 5 endpoints) and from ``scan_en``; the repair resized 6 cells and
added 6 buffers on them.

Spares
------

``spares/spares.tcl`` found 3,048 registers of the top's logic, 4,230
candidate sites and a cover of 40 clusters. It then stopped::

    [ERROR FLW-0202] cluster c15 no longer fits at its site

The clusters west of ``c15``, fitted first, had taken the gaps at its site.
Such a cluster now moves to the nearest candidate site at which it still
fits, and the reach check judges the placed clusters again (commit
46d1843)::

    cluster c15 moved 24.0 um to a site where it still fits
    spares placed: 720 cells in 40 clusters
    every register has a cluster within 149.7 um, and every spare lies within 67.7 um of its cluster's centre
    released nets with Metal1 to Metal3 wires in a tie box: 4281

The frozen goals were set from these figures before the sign-off run: at
most 730 cells added (720 and a repair round of 10), none removed or moved,
and at most 4,281 nets rerouted. The route moved the wires of 447 nets, and
26 of the 200 tie nets reach Metal4 or leave their box (19 of 185 in release
1.3). On OpenROAD's extraction setup went from +0.025 to +0.015 ns and hold
from +0.066 to +0.063 ns, so no repair round was run.

Sign-off
--------

Both sign-off runs passed::

    SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS nlm_top_spares: 31 passed; not applicable: rebuilt, faults, record

The tile's figures equal those of release 1.3 (its inputs did not change).
The top's, against release 1.3's top with spares (record 023):

===================================  ==============  ==============
figure                               record 023      record 026
===================================  ==============  ==============
setup, slow ``func`` (ns)            +0.078          +0.015
hold, fast ``func`` (ns)             +0.051          +0.063
setup, slow ``func``, no spares      +0.079          +0.025
hold, fast ``func``, no spares       +0.055          +0.066
skew / insertion, slow (ns)          0.556 / 3.799   0.373 / 3.913
registers of the top's logic         3,041           3,048
spare clusters / cells               37 / 666        40 / 720
cells added / moved, nets rerouted   666 / 0, 534    720 / 0, 700
utilization with / without spares    47.90 / 46.74%  48.31 / 47.06%
hold buffers                         2.21%           1.95%
power at the workload (typical)      225.16 mW       225.61 mW
IR drop, top, VDD / VSS              0.135 / 0.134%  0.156 / 0.134%
coverage, lines / branches           99.77 / 99.18%  99.77 / 99.19%
mutants, all / control               100 / 85%       100 / 90%
===================================  ==============  ==============

The worst setup path is now the ring write mask of ``u_overlap_average``,
from the period counter through the slot selection that the repair made
one multiplexer longer (``runs/026-paths.txt``, generated by
``eco/path_table.sh``)::

    func, setup at slow_1p08V_125C: without spares | with spares
       0.025  u_overlap_average.ring_write_mask[15]$_DFF_PN0_/D <- u_scheduler.phase[1]$_DFF_PN0_/Q|   0.015  (same)
       0.090  u_overlap_average.lane_source[13]$_DFFE_PN0P_/D <- u_scheduler.phase[1]$_DFF_PN0_/Q|   0.087  (same)

The spares' tie wires cost that path 10 ps; no repair round was run, since
it stayed positive. Two survivors of the top's mutants remain, as argued in
``signoff/pending``. The RTL comparison noted that 2 of 11,746 compare points
(``u_overlap_average.block_cx[1][0]`` and ``hold_cx[0]``) rest on 20,000
random cycles rather than a proof.

Our own checks all passed on the top with spares: scan shift (chains of
4,852, 4,852, 4,852, 4,857 and 103 flops, 80 spare flops off the chains as
listed) and its self-test, the floorplan and scan targets and their bad
copies, flat timing (setup +0.015 ns, hold +0.060 ns), the clock tree across
the hierarchy, hold buffers, utilization, channels and pin pairs, TopMetal2
spacing, the strict antenna deck (no marker), the four-state check on the
RTL and the netlist with spares, and the path table. The clock-slew check
does not apply, since the SDC sets no clock-path limit. ``make handoff``
passed both of its checks: 472 LEF pins on the tile's tracks, and the tile's
views at most 0.015 ns optimistic against flat timing (fast hold) and up to
0.315 ns pessimistic (slow setup, return bus).

Not run
-------

* One uninterrupted ``make signoff`` from a clean clone: the targets ran one
  by one in an empty build folder, with the fixes above in between.
* ``make release``, the release bars on these databases.
* A repair of the 10 ps that the spares' ties cost the worst path.
