Release 1.2: the format error flag as an ECO on release 1.1's routed top
========================================================================

Release 1.2 adds ``STATUS`` bit 3 ``FORMAT_ERROR`` without rebuilding the
top: release 1.1's RTL, testbench, constraints and flow stay as they were,
and the change is a patch in ``eco/`` plus an ECO script on release 1.1's
final top database. This record gives the trials that shaped the ECO script,
on release 1.1's database in ``build/`` (the release run of record 020 and
every trial of its flow give the same ``13_final`` files), and the release
run of commit 3ff91b8.

The patch
---------

``eco/patch_cones.py`` compares the synthesized netlists of release 1.1
and of the patched RTL by register name. The eight new registers, and the
fan-in cones of the new registers and of the two registers whose logic
changes (``u_apb_regs.error_q`` and ``apb_prdata[3]``), were taken back to
52 released nets (register outputs, ports, the two reset nets and the net
that drives the ``s_axis_tready`` port buffer)::

    new registers: 8
    changed registers: 2
    gates copied: 80
    boundary nets: 52

The first form copied the synthesis buffers and the logic behind
``s_axis_tready`` as well (113 gates); leaving both out gave 80. The three
released gates that fed only the two changed registers are removed.

Trials
------

*Repair before the route.* The first trial repaired slew and capacitance on
placement estimates before routing the 174 nets that the patch touched, and
routed them incrementally with no connectivity fault (the flow's own ECO
stage reroutes every net, because the tile once failed DRT-1010). On the
ECO's own extraction the released worst path, ``u_stream_in.rows_in[4]`` to
``A_ADDR[4]`` of ``u_line1.g_memory[0]``, went from +0.009 to -0.037 ns. None
of its nets had been rerouted: the new wires beside them raised
``place9202``'s load from 0.25 to 0.26 pF and the slew at the memory pin,
0.046 ns in all. The repair round now runs after a first route, on the
ECO's own extraction, and its changes are routed again. It resized two gates
of that path and buffered the new nets::

    setup slow: wns -0.030 tns -0.030      (after the first route)
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    repair: nets to route 69
    setup slow: wns 0.078 tns 0.000        (final extraction)

*A stream input's buffer.* Sign-off of that trial then missed setup by
0.007 ns from ``s_axis_tuser`` to the clock gate of frame table entry 1
(+0.137 ns in release 1.1's sign-off). The patch had joined the released
input buffer of ``s_axis_tuser``, a ``buf_1``, which then drove 102.6 fF
with a 0.65 ns slew. The stream inputs now get an input buffer of their own
for the patch's loads, beside the pin, and the APB inputs, with 10 ns to
spare, still join theirs. That endpoint then read +0.079 ns at sign-off,
from ``s_axis_tvalid``, and is the ECO top's worst.

*Antennas.* The router's antenna repair takes one iteration on a detailed
route, and two nets (``cfg_width`` bits on their way to the new logic) were
still over the limit after it. The ECO runs up to three rounds; the second
left none.

*Frozen placement.* Sign-off's frozen check found four changes against
release 1.1's placement: the three removed gates and ``_18306_``, which the
repair resized and the legalizer moved one row (7.56 um). They are the
exceptions of ``signoff/nlm_top_eco.toml``, with their reason.

*The release 1.1 bench on the patched RTL* failed its ``apb`` run, as it
must: a write of all ones to ``STATUS`` is now accepted. The patched bench
expects that.

Release run
-----------

The release run began from a clean clone of commit 3ff91b8 in a build
folder of its own, with one ``make signoff``, then ``make release`` and
``make handoff``. ``make signoff`` started at 05:43 and returned
0 at 09:18, after 12,903 s.

A first start of the same run, on commit ffd8b25, was stopped after two
hours: the ECO's synthesis failed while the tops' sign-off ran::

  nlm_top_eco synth: failed, see build/nlm_top_eco/logs/synth.log
  json.decoder.JSONDecodeError: Expecting ',' delimiter: line 24826 column 27 (char 839871)

The log held every Yosys pass twice. ORFS makes ``1_2_yosys.v`` and
``1_2_yosys.sdc`` by one rule with two targets, and under a parallel make
that rule runs once for each, so two Yosys runs shared one results folder,
and one read the ``mem.json`` that the other was still writing. The nested
``make`` had joined ``make signoff``'s job server through ``MAKEFLAGS``. The
top's own synthesis in that run had run twice side by side too, and
finished by chance. Commit 3ff91b8 runs the flow's and the ECO's ORFS
synthesis without the caller's ``MAKEFLAGS``; a test of the ECO's synthesis
under ``make -j3`` then ran each pass once. The netlists are the same:
release 1.1's ``13_final.v`` and the ECO's ``final.v`` have the same
checksums as in the trials.

ECO
---

::

  patch: registers 8, gates 80, released cells removed 3
  patch: nets to route 160
  setup slow: wns -0.031 tns -0.031        (after the first route)
  hold fast: wns 0.054 tns 0.000
  [INFO RSZ-0038] Inserted 14 buffers in 25 nets.
  [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
  repair: nets to route 69
  [INFO GRT-0015] Inserted 3 diodes.
  router violations 0, antenna violations 0
  cells added 108, removed 3, resized 2, moved 1
  setup slow: wns 0.164 tns 0.000          (final extraction)
  hold fast: wns 0.055 tns 0.000

Both routes were incremental: only the nets whose pins changed or moved lost
their wires, and the detailed router finished each with no violation and no
DRT-1010 or DRT-1231, so no full reroute was needed. The 108 cells are the
patch's 88 (8 flops and 80 gates), the three stream input buffers, and 17 of
repair (14 buffers and 3 diodes), against the bound of 58 for repair. The
eight new flops hang on the leaves named in ``eco_figures.txt``, five to
seven sinks each before, none of them the leaf of ``u_stream_in.rows_in``.
The ECO took 791 s.

Sign-off
--------

::

  SIGNOFF PASS nlm_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS nlm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  SIGNOFF PASS nlm_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record

The lock check was not applicable in this run because the clone stood in a
cache folder; CI's clone compares it. The frozen check and the ECO's goals:

::

  PASS  frozen       6 of 6 items passed
        note: placement: frozen.except allows 4 changes
  goals: cells_added 105 (at most 149), cells_removed 3 (at most 3),
         cells_moved 1 (at most 1), nets_rerouted 513 (at most 600)

Sign-off counts 105 added cells where the ECO counts 108, and 513 rerouted
nets where the ECO destroyed the wires of 108 released nets. We have not
traced which three added cells sign-off leaves out. The rerouted count
includes neighbours whose wires the detailed router moved to fit the new
ones.

=============================  ==================  ==================  ==================
figure                         tile                top (release 1.1)   ECO top
=============================  ==================  ==================  ==================
setup, slow (func)             +0.076 ns           +0.009 ns           +0.079 ns
hold, fast                     +0.047 ns           +0.052 ns           +0.055 ns
setup, slow (shift)            --                  +26.559 ns          +26.589 ns
clock-pin slew, typical        51.4 ps             51.0 ps             51.0 ps
worst tile-pin slew, slow      --                  0.225 ns (0.25)     0.197 ns (0.25)
worst capacitance, slow        --                  290 fF (300)        290.4 fF (300)
static IR drop, VDD / VSS      0.060% / 0.054%     0.135% / 0.133%     0.135% / 0.133%
power at the workload (typ.)   44.33 mW            213.16 mW           213.21 mW
standard-cell area             533,620 um2         390,205 um2         391,468 um2
registers                      --                  3,033               3,041
=============================  ==================  ==================  ==================

The tile and release 1.1's top gave the same figures as in record 020. The
ECO top's worst setup path is now ``s_axis_tvalid`` to the clock gate of
frame table entry 1, +0.079 ns, against the 3.4 ns input budget; release
1.1's worst, ``u_stream_in.rows_in[4]`` to ``A_ADDR[4]`` of
``u_line1.g_memory[0]``, is no longer among the twenty worst after the
repair resized two gates of it. ``runs/021-paths.txt`` holds the twenty worst
setup and hold endpoints of both tops in both modes. The first five in
``func``:

===========================================================  ============  ========
endpoint, setup at slow                                      release 1.1   ECO
===========================================================  ============  ========
``u_line1.g_memory[0]`` ``A_ADDR[4]`` from ``rows_in[4]``    +0.009        --
``u_line1.g_memory[0]`` ``A_ADDR[5]`` from ``rows_in[4]``    +0.057        --
``u_stream_in.at_last_row`` from ``s_axis_tvalid``           +0.115        +0.177
frame table entry 1 gate from ``s_axis_tuser``               +0.137        --
frame table entry 1 gate from ``s_axis_tvalid``              --            +0.079
``u_normalizer.reference[3]``                                +0.167        +0.164
frame table entry 2 gate from ``s_axis_tvalid``              --            +0.177
===========================================================  ============  ========

Hold at fast is the same set of scan paths in ``u_block_tags`` in both,
+0.052 before and +0.055 ns after. In ``shift`` the worst setup is
``apb_paddr[6]`` to ``staged_height[6]`` (+26.559 and +26.589 ns).

Own checks
----------

``make signoff`` ran them on release 1.1's top and on the ECO top. On the
ECO top::

  flat_timing: PASS: setup and hold at slow, fast in func, shift
    slow func: setup wns 0.153, hold wns 0.170; fast func: hold wns 0.055
  clock_tree: PASS: slow func: skew 0.557 ns, insertion 3.798 ns over 19413 registers
                    fast func: skew 0.278 ns, insertion 1.679 ns
  clock_slew: NOT APPLICABLE: no set_max_transition -clock_path in the SDC
  hold_buffers: PASS: nlm_tile 0.96%, nlm_top 2.26% against under 8.0%
  utilization: PASS: nlm_tile 57.89% (target 58.0%), nlm_top 46.74% (target 52.0%)
  channels: PASS: 3 channels at most 12.0 um, 684 pin pairs (build/nlm_top_eco/final.odb)
  tm2_spacing: PASS (build/nlm_top_eco/final.gds)
  antenna_strict: PASS, 0 markers (klayout 15.9 min, build/nlm_top_eco/final.gds)
  scan_shift nlm_top_eco: PASS, chains of 4849,4854,4849,4854,103 flops in final shift exactly, 199 s
  four_state nlm_top: PASS, rtl (patched): control outputs known in 1451 samples and 7 reads,
    8 beats out, 224 tile beats; final: PASS, the same
  path_table: written to build/nlm_top_eco/reports/paths.txt

On release 1.1's top the same checks passed with the figures of record 020
(flat setup +0.009 ns, hold buffers 2.27%, utilization 46.59%, chains of
4849,4850,4849,4854,99 flops), and four-state passed on both levels'
release 1.1 RTL and final netlists.

Flat timing reads +0.153 ns of setup on the ECO top where sign-off reads
+0.079 ns, on the same ``s_axis_tvalid`` path: the flat check counts the
input budget from its own reference register. Both are met; sign-off's is
the figure of record.

Release bars and hand-off
-------------------------

``make release`` ran the release bars on the same databases from 09:18 to
09:36 and returned 0. Each figure matched the record that ``make signoff``
had written::

  SIGNOFF PASS nlm_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS nlm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  SIGNOFF PASS nlm_top_eco: 31 passed; not applicable: lock, rebuilt, faults

``make handoff`` then wrote the tile's views and the ECO top's
(``eco/handoff.sh`` replaces release 1.1's top views with the ECO's GDS,
netlist, SPEF and SDC) and returned 0 at 09:41. Both checks passed on them::

  lef_pins: PASS: nlm_tile: 472 LEF pins, 662 rectangles against nlm_tile.gds, signal pins on the DEF's tracks
  func slow setup: 1680 pins, Liberty less flat from -0.308 to -0.001 ns, worst pin slack Liberty 2.544, flat 2.810 ns
  func fast hold: 1680 pins, Liberty less flat from -0.049 to +0.015 ns, worst pin slack Liberty 0.124, flat 0.141 ns
  shift slow setup: 1680 pins, Liberty less flat from -0.308 to -0.001 ns, worst pin slack Liberty 27.936, flat 27.974 ns
  shift fast hold: 1676 pins, Liberty less flat from -0.049 to +0.015 ns, worst pin slack Liberty 0.124, flat 0.141 ns
  liberty_timing: PASS: Liberty against flat slack at the tile pins in func, shift at slow, fast

The hand-off's SDC of the ECO top carries the two new crossings' bounds. A
trial of ``make handoff`` on the same databases in the first run's clone
gave the same figures.

Not checked
-----------

* The lock check was not applicable in the release clone, which stood in a
  cache folder with no locked limits beside it. CI's clone compares them.
* Sign-off counts 105 added cells where the ECO's own count is 108. Which
  three cells sign-off leaves out was not traced.
* The ECO ran at one thread count only (4, detailed route 8).
* Whether the synthesis of records 019 and 020 also ran twice side by side
  was not checked. Their netlists are the ones that this run rebuilt.
