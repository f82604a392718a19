Release 1.3: spare cells in the top's base layers, and the tile's own bench
===========================================================================

Release 1.3 adds 37 clusters of spare cells to release 1.2's routed top, as
an ECO that leaves every released cell in place, and signs off the tile with
a testbench of its own. Record 022 gives the trials that shaped
``spares/spares.tcl`` and the tile bench. This record is the release run of
commit 030ad61: one uninterrupted ``make signoff`` from a clean clone in a
build folder of its own, then ``make release`` and ``make handoff``.

Run
---

``make signoff`` started at 15:31 and returned 0 at 19:47, after
15,355 s. The flow stages of the tile and of release 1.1's top,
release 1.2's ECO and the spares took:

==================  ===========  =================================
step                seconds      note
==================  ===========  =================================
tile, to routing    1,165        detailed route 911
tile ECO stage      1,042
tile final, views   128
top, to routing     1,635        detailed route 821
top ECO stage       2,202
top final           59
release 1.2 ECO     912          synthesis 28, ECO 820, final 64
spares              438
spares final        78
==================  ===========  =================================

Sign-off of the tile ran beside the top's flow and passed at 16:56. The
spares' sign-off started at 17:39 and passed at 19:02, and our own checks
ran from then until 19:47.

Rebuilt releases
----------------

``scripts/release_sums.sh`` compared the rebuilt final netlists and DEF of
releases 1.1 and 1.2 with the checksums committed from record 021's run::

    release_sums: PASS, 6 files of releases 1.1 and 1.2 equal their released checksums

The spares came out byte for byte as in record 022's working build, from
which ``runs/nlm_top_spares.png`` was drawn::

    024b5e5aa1e16a60f372b7d943e293e5  build/nlm_top_spares/final.v
    195f35fda116429daea11791f666e083  build/nlm_top_spares/final.def
    9e63d384a820d1010edd8ab1a605fa9a  build/nlm_top_spares/spares.txt

Spare cells
-----------

From the spares' log::

    registers of the top's logic: 3041
    candidate sites: 3909
    sites to cover every register: 39
    after dropping redundant sites: 37
    spares placed: 666 cells in 37 clusters
    every register has a cluster within 149.8 um, and every spare lies within 77.8 um of its cluster's centre
    cells added 666, moved 0, released nets rerouted 308

The 666 cells are 481 spares (74 ``sdfrbpq_1``, 74 ``nand2_1``, 74
``nor2_1``, 74 ``inv_1``, 37 each of ``a21oi_1``, ``o21ai_1``, ``xnor2_1``,
``mux2_1`` and ``buf_2``) and 185 tie cells (148 ``tielo``, 37 ``tiehi``).
Only the 185 tie nets are new. 166 of them stay on Metal1 to Metal3 inside
their boxes, 18 reach Metal4 (5 of them Metal5 too) and one more leaves its
box, as in record 022. No repair round ran: on OpenROAD's extraction setup
stays at +0.164 ns and hold reads +0.051 ns against release 1.2's +0.055 ns.

Sign-off
--------

::

    SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS nlm_top_spares: 31 passed; not applicable: rebuilt, faults, record

The lock check ran and passed in this clone (``0 of 2 locked files are
missing or changed``). The record check wrote 12 figures of the
tile and 15 of the top with spares to ``runs/signoff.csv``, which is
committed from this run. The tile's bench measures no throughput, so its
two bench figures of release 1.2 are gone from the file.

The frozen check against release 1.2's final top, and the goals set from the
cluster map before the run::

    PASS  frozen       7 of 7 items passed
          ports, placement, pins, pin_order, outline, clock_tree: 0 changes
          note: clock_tree: frozen.except allows 74 changes
    PASS  goals        6 of 6 items passed
          cells_added 666 (at most 676), cells_removed 0 (at most 0),
          cells_moved 0 (at most 0), nets_rerouted 534 (at most 4989)

The 74 clock-tree changes that ``except`` allows are the spare flops, whose
clock pins are tied low.

=====================================  ==============  ==============
figure                                 release 1.2     with spares
=====================================  ==============  ==============
setup, slow ``func`` (ns)              +0.079          +0.078
hold, fast ``func`` (ns)               +0.055          +0.051
setup, slow ``shift`` (ns)             +26.589         +26.588
hold, fast ``shift`` (ns)              +0.055          +0.051
clock-pin slew at typical (ps)         51.0            51.1
worst tile-pin slew, slow (ns)         0.197           0.200 (0.25)
worst capacitance, slow (fF)           290.4           290.4 (300)
static IR drop, VDD / VSS              0.135 / 0.133%  0.1346 / 0.1335%
power at the workload, typical (mW)    213.21          225.16
standard-cell area (um2)               391,468         401,202
cells added / removed / moved          105 / 3 / 1     666 / 0 / 0
nets rerouted (sign-off)               513             534
DRC, LVS, antennas                     clean           clean
=====================================  ==============  ==============

The power rises because each tile copy now counts with the tile's own
workload run, which fills every nine-cycle slot with a block where the top's
workload filled about 82% of them. The spares do not switch. The tile reads
47.32 mW against release 1.2's 44.33 mW, 6.7% more, and a copy of its bench
with one idle slot after every fifth block gave 43.7 mW in record 022. The
tile's other figures equal those of record 022's trial: setup +0.076 ns,
hold +0.047 ns, coverage 142 of 142 lines and 46 of 46 branches, mutants 30
of 30 and 20 of 20 caught.

Worst paths before and after
----------------------------

``eco/path_table.sh`` wrote the twenty worst setup and hold endpoints of
release 1.2's ECO top and of the top with spares, both from this run's
sign-off, in both modes (``runs/023-paths.txt``). The first five of each in
``func``:

=====================================================  ===========  ===========
endpoint, setup at slow                                release 1.2  with spares
=====================================================  ===========  ===========
frame table entry 1 gate from ``s_axis_tvalid``        +0.079       +0.078
``u_normalizer.reference[3]`` from ``phase[0]``        +0.164       +0.168
``u_line2.g_memory[0]`` ``A_DIN[6]``                   +0.179       +0.173
frame table entry 2 gate from ``s_axis_tvalid``        +0.177       +0.175
``u_stream_in.at_last_row`` from ``s_axis_tvalid``     +0.177       +0.175
``u_stream_out.assembly[38]`` from ``slot2[0]``        +0.244       +0.222
=====================================================  ===========  ===========

=====================================================  ===========  ===========
endpoint, hold at fast (scan data pins)                release 1.2  with spares
=====================================================  ===========  ===========
``u_normalizer.centre[13]`` from block tag 3           +0.055       +0.051
``u_block_tags.g_entry[0].value[8]``                   +0.055       +0.056
``u_block_tags.g_entry[0].value[82]``                  +0.059       +0.059
``u_block_tags.g_entry[0].value[64]``                  +0.061       +0.061
``u_block_tags.g_entry[0].value[87]``                  +0.061       +0.061
=====================================================  ===========  ===========

The stream output's ``assembly`` paths lost 22 to 23 ps each,
``u_normalizer.remainder[7][16]`` 21 ps and ``centre[13]``'s hold path
4 ps, as in record 022's trial. We take the cause to be the new tie wires
and the moved neighbour wires beside them, which was not traced path by
path. No path among the twenty worst of either table changed by more than
23 ps, and none crossed zero. In
``shift`` the worst setup stays ``apb_paddr[6]`` to ``staged_height[6]``
(+26.589 and +26.588 ns) and the worst hold is the same ``centre[13]``
path.

Own checks
----------

``make signoff`` ran every one of them on the top with spares after its
sign-off::

    scan_shift nlm_top_spares: PASS, chains of 4849,4854,4849,4854,103 flops in final shift exactly, 74 spare flops off the chains as listed, 231 s
    scan_shift self-test nlm_top_spares: PASS, the cut chain and the missing test_mode bypass and a smaller ECO allowance, a flop off its chain and a short spare list fail the check, 503 s
    check_floorplan: all checks passed on build/nlm_top_spares/final.odb
    unchained_flop: rejected (FAIL chains: 1 flops on no chain, lengths 732 738 733 734 103)
    spare_list: rejected without spare_c37_flop_2 (FAIL spares: 74 spare flops off the chains, 665 cells listed, 1 problems {74 spare flops found, 73 listed})
      slow func: setup wns 0.078 tns 0.000 (0 endpoints), hold wns 0.167 tns 0.000 (0 endpoints), 4 tiles
      fast func: setup wns 2.309 tns 0.000 (0 endpoints), hold wns 0.051 tns 0.000 (0 endpoints), 4 tiles
    flat_timing: PASS: setup and hold at slow, fast in func, shift
      slow func: skew 0.556 ns, insertion 3.799 ns
      fast func: skew 0.279 ns, insertion 1.680 ns
    clock_tree: PASS: skew at most 0.6 ns and insertion at most 4.6 ns at slow, fast in func, shift
    hold_buffers: PASS: nlm_tile 0.96%, nlm_top 2.21% against under 8.0%
    utilization: PASS: nlm_tile 57.89% (target 58.0%), nlm_top 47.90% with its spare cells, 46.74% without (target 52.0%)
    channels: PASS: 3 channels at most 12.0 um, 684 pin pairs (build/nlm_top_spares/final.odb)
    tm2_spacing: PASS: 5.0 um beside lines wider than 5.0 um over runs above 50.0 um (build/nlm_top_spares/final.gds)
    antenna_strict: PASS, 0 markers (klayout 23.5 min with 8 threads, build/nlm_top_spares/final.gds)
    four_state nlm_top: PASS, rtl: control outputs known in 1451 samples and 7 reads, 8 beats out, 224 tile beats; final: PASS, the same
    path_table: written to build/nlm_top_spares/reports/paths.txt
    release_sums: PASS, 6 files of releases 1.1 and 1.2 equal their released checksums

Flat timing reads sign-off's figures on the same paths (+0.078 ns setup
from ``s_axis_tvalid``, +0.051 ns hold at ``centre[13]``), since its port
budgets now count from sign-off's reference registers. The clock-path slew
check does not apply, as before, since the SDC sets no ``-clock_path``
limit. The four-state check ran on release 1.2's patched RTL and on the
netlist with spares.

Release bars and hand-off
-------------------------

``make release`` started at 19:47, the tile at 7 jobs and the top with
spares at 8, and both passed by 20:12, each figure within its bar of the
record that ``make signoff`` had just written::

    PASS  record       14 of 14 items passed
    SIGNOFF PASS nlm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1170 s
    PASS  record       17 of 17 items passed
    SIGNOFF PASS nlm_top_spares: 32 passed; not applicable: rebuilt, faults

The top with spares' release run reached the end of its DRC check 1,170 s
after it started, where the run of ``make signoff`` had taken 4,981 s. We
did not look into why.

``make handoff`` ran from 20:04 to 20:12 beside it and returned 0. It wrote
the tile's views and the top with spares' views, with the spare list
``nlm_top.spares.txt`` (the same checksum as ``spares.txt``), and both of
its checks passed::

    lef_pins: PASS: nlm_tile: 472 LEF pins, 662 rectangles against nlm_tile.gds, signal pins on the DEF's tracks
    func slow setup: 1680 pins, Liberty less flat from -0.308 to -0.001 ns, worst pin slack Liberty 2.552, flat 2.817 ns
    func fast hold: 1680 pins, Liberty less flat from -0.049 to +0.015 ns, worst pin slack Liberty 0.125, flat 0.141 ns
    shift slow setup: 1680 pins, Liberty less flat from -0.308 to -0.001 ns, worst pin slack Liberty 27.935, flat 27.973 ns
    shift fast hold: 1676 pins, Liberty less flat from -0.049 to +0.015 ns, worst pin slack Liberty 0.125, flat 0.141 ns
    liberty_timing: PASS: Liberty against flat slack at the tile pins in func, shift at slow, fast

Failures on the way
-------------------

Nothing failed. ``make signoff`` ran release 1.2's timing only for the path
table (``signoff run --only slack``), which the command reports as
``SIGNOFF PARTIAL nlm_top_eco``, as it must for a run of one check. The
run's own script was to run ``make handoff`` after ``make release``. It was
stopped once ``make release`` had started, and ``make handoff`` was started
by hand as soon as the tile's release bars had passed, beside the top's
release run, so that the cores held 8 jobs and the hand-off.

Not checked
-----------

* Sign-off counts 534 rerouted nets where the spares script's comparison of
  each net's wire segments counts 308. The two were not traced against each
  other.
* The spares script ran at one thread count only.
* No metal-only change has been made with a spare.
