Release 1.3 trials: spare cells on release 1.2's top, and the tile bench
=========================================================================

Release 1.3 adds spare cells to the top as an ECO on release 1.2's routed
top and gives the tile a testbench of its own. This record gives the trials
that shaped ``spares/spares.tcl``, on release 1.2's databases in ``build/``
(from the release run of record 021, whose final netlists and DEF equal the
checksums in ``scripts/release_sums.txt``), and the sign-off trials of the
tile with its new bench and of the top with spares. The release run of
release 1.3, one ``make signoff`` from a clean checkout, has not been made
yet.

Cluster map
-----------

*Legalizer.* The first form put every cell of a cluster at its site and let
``detailed_placement`` move only the spares, with every released cell
locked and 15 um of room::

    [INFO DPL-0034] Detailed placement failed on the following 64 instances:
    [ERROR DPL-0036] Detailed placement failed.

The failures were the scan flops (16.8 um wide). Over the line buffers the
strip is about 80% full, and free runs as wide as a flop are rare: from
x = 400 to 1000 um there are 4 to 8 of them in each 200 um of the strip
(their free run lengths were counted from the fill). The script now fits
each cluster into the gaps itself, widest cell first, each at the free
place nearest to the site.

*Reach.* The plan counts the distance between cell centres. Read as "every
cell of the cluster within 150 um", no cover exists with two flops a
cluster::

    [ERROR FLW-0201] 209 registers have no cluster site within 150.0 um   (cells within 30 um of the site)
    [ERROR FLW-0201] 79 registers have no cluster site within 150.0 um    (45 um)
    [ERROR FLW-0201] 48 registers have no cluster site within 150.0 um    (70 um), such as at 873.4 168.2, 543.1 168.2

Near (569.5, 156.9) only one gap within 60 um across and 40 um up is wide
enough for a flop (19.2 um at y = 177.66). The distance is now taken from a
register's centre to the mean of its cluster's cell centres, with every
cell within 70 um of its site. The cover then needs 39 sites, and 37 after
the redundant ones are dropped::

    registers of the top's logic: 3041
    cluster: 18 cells, 30 pins tied low, 2 high
    candidate sites: 3909
    sites to cover every register: 39
    after dropping redundant sites: 37
    spares placed: 666 cells in 37 clusters
    every register has a cluster within 149.8 um, and every spare lies within 77.8 um of its cluster's centre

No cluster serves more than 158 registers, so the limit of 200 split none.
The candidate search first scanned every gap of a row for each cell and had
not ended after ten minutes. It now looks the gaps up by their left edges,
and the whole step, route included, takes 389 s.

Tie route
---------

The plan asks for tie nets on Metal1 and Metal2 alone. Two ways to hold the
router there failed on the routed database:

- ``set_routing_layers -signal Metal1-Metal2`` before the incremental
  global route stops at the tiles' pins, which have no shape below Metal2
  (``GRT-0029 Pin u_tile3/chain_out_data[0] does not have geometries below
  the max routing layer (Metal2)``).
- The same range for the detailed router alone stops on the first released
  net (``DRT-0415 Net apb_paddr[0] already has routes``), with the released
  guides kept or cleared.

With guides on Metal1 and Metal2 only, the router took 181 of the 185 tie
nets up to Metal3, since Metal1 is the cells' own layer and Metal2 runs
upright, and moved the wires of 335 released nets. With guides on Metal1 to
Metal3 over each tie net's box (its pins' cells grown by 2 um) it routed
with no violation, and::

    tie route: spare_c20_tielo_4_net leaves its box
    tie route: spare_c20_tielo_4_net uses Metal4
    ...
    cells added 666, moved 0, released nets rerouted 308

Of the 185 tie nets, 166 stay on Metal1 to Metal3 inside their boxes. 18
reach Metal4 (5 of them Metal5 too), and one more leaves its box on the
lower layers. The 308 released nets whose wires changed include 68 clock
nets, whose sinks and drivers are unchanged. The map gave 4,989 released nets with
wires on Metal1 to Metal3 in a tie box, which is the goal's bound.

Timing
------

OpenROAD's own extraction after the spares (``final.tcl``) against release
1.2's::

    setup slow: wns 0.164 tns 0.000     (release 1.2: 0.164)
    hold fast:  wns 0.051 tns 0.000     (release 1.2: 0.055)

No repair round was needed. The sign-off trial below reads setup
+0.078 ns and hold +0.051 ns, against release 1.2's +0.079 ns and
+0.055 ns. ``eco/path_table.sh`` on both sign-off runs (func, setup at the
slow corner, the first five of twenty)::

    release 1.2                                            | with spares
    0.079  u_frame_table.g_entry[1].u_gate.u_cell/GATE     | 0.078  same path
    0.164  u_normalizer.reference[3] <- u_scheduler.phase[0] | 0.168  same path
    0.177  u_frame_table.g_entry[2].u_gate.u_cell/GATE     | 0.173  u_line2.g_memory[0] A_DIN[6]
    0.177  u_stream_in.at_last_row <- s_axis_tvalid        | 0.175  u_frame_table.g_entry[2] GATE
    0.179  u_line2.g_memory[0] A_DIN[6]                    | 0.175  u_stream_in.at_last_row

The stream output's ``assembly`` paths lost about 22 ps each (0.244 to
0.222 ns), from new wires beside them. The worst hold path moved from the
block tags' scan path (+0.055 ns) to ``u_normalizer.centre[13]``'s
(+0.051 ns).

Sign-off trials
---------------

Both ran in the working checkout without ``--record``, so their ``record``
check compares with release 1.2's rows and fails on what changed.

``nlm_tile`` with its own bench (commit a1f6b83, ``-j 3``): every check
passed but ``record``::

    FAIL  record       12 of 14 items passed
        fail measured: 2 recorded figures were not measured: bench_cycles, bench_mpixels_per_s
        fail power_mw: 47.319, recorded as 44.332 (within 0.887)
    figures: ... power_mw=47.319 period_ns=7.518 setup_slack_ns=0.075969 hold_slack_ns=0.047499

The mutant check caught all 50 mutants, the three that release 1.2 listed
among them: line 85 of ``rtl/tile/nlm_tile.sv`` by the ``first`` run, lines
67 and 254 by ``clock_stop``. Coverage is 100% of lines and branches. The
tile's power at the typical corner is 47.3 mW against 44.3 mW with the
top's bench, because the tile bench's workload fills every nine-cycle slot
with a block, while the top's workload filled about 82% of them (7,168
blocks in 78,189 cycles). A copy of the bench with one idle slot after
every fifth block, not kept, gave 43.7 mW.

``nlm_top_spares`` (commit ce20a71, ``-j 8``): every check passed but
``record``, which has no recorded row for this configuration yet::

    PASS  frozen       7 of 7 items passed, 96 s
    PASS  drc          3 of 3 items passed, 4125 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL nlm_top_spares (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

=====================================  ==============  ==============
figure                                 release 1.2     with spares
=====================================  ==============  ==============
setup, slow ``func`` (ns)              +0.079          +0.078
hold, fast ``func`` (ns)               +0.055          +0.051
cells added / removed / moved          --              666 / 0 / 0
goal on cells added / removed / moved  --              676 / 0 / 0
nets rerouted (sign-off)               --              534
goal on nets rerouted                  --              4,989
placed cells                           22,702          23,368
cell area (um2)                        391,468         401,202
power, typical (mW)                    213.21          213.21
static IR drop                         0.135%          0.135%
clock-pin slew at typical (ps)         51.0            51.1
DRC, router violations                 0, 0            0, 0
=====================================  ==============  ==============

The power is the same because the spares do not switch, and the tile copies
still count with release 1.2's tile run (the trial tile run went to a
folder of its own). Sign-off counts 534 rerouted nets where the script's
own comparison of each net's wire segments counts 308; the two were not
traced against each other.

Our own checks on the top with spares, each run alone on these databases:

===========================  ==================================================
check                        result
===========================  ==================================================
flat timing                  pass, setup +0.078 ns slow, hold +0.051 ns fast,
                             both modes, port budgets from sign-off's
                             registers
clock tree, hierarchy        pass, skew 0.556 ns and insertion 3.799 ns at
                             slow, 0.279 ns and 1.680 ns at fast
scan shift                   pass, chains of 4,849, 4,854, 4,849, 4,854 and
                             103 flops, 74 spare flops off chain
scan shift, bad copies       fail as they must on a logic flop off its chain
                             and on a spare list short of one flop
floorplan and scan targets   pass, 74 spare flops and 666 cells as listed
utilization                  47.90% with the spares, 46.74% without (52%)
hand-off Liberty check       pass, as in release 1.2 (-0.308 to -0.001 ns at
                             slow setup, -0.049 to +0.015 ns at fast hold)
===========================  ==================================================

The hand-off check first failed on 29 pin groups, Liberty optimistic by up
to 0.637 ns, after the flat session's new reading order. The flat session
read each tile's SPEF twice, before and after the SDC, and the paths at the
tile pins came out up to 0.6 ns slower than through the tile's views. It now
reads the tiles' SPEF once, after the SDC, and only the top's twice.

Whole make signoff-run in the working checkout
----------------------------------------------

``make signoff-run`` then ran the new sign-off target on the working build
of commit 21786a1 (everything that ``make signoff`` does but the clean start),
with ``--record``. Adding ``tb/nlm_tile_tb.sv`` changed the hash of release
1.2's source step, so release 1.2's ECO was rebuilt from its patch, and the
edited comments of ``spares/spares.tcl`` rebuilt the spares. Both came out
byte for byte as before::

    release_sums: PASS, 6 files of releases 1.1 and 1.2 equal their released checksums
    024b5e5aa1e16a60f372b7d943e293e5  build/nlm_top_spares/final.v     (same in both builds)
    195f35fda116429daea11791f666e083  build/nlm_top_spares/final.def   (same in both builds)

The sign-off command passed both configurations::

    SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS nlm_top_spares: 31 passed; not applicable: rebuilt, faults, record

With the tile run on its own bench in place, the top's power rose from
213.21 to 225.16 mW (each tile copy counts 47.3 mW instead of 44.3 mW). Every
one of our checks in the target passed::

    scan_shift nlm_top_spares: PASS, chains of 4849,4854,4849,4854,103 flops in final shift exactly, 74 spare flops off the chains as listed, 145 s
    scan_shift self-test nlm_top_spares: PASS, the cut chain and the missing test_mode bypass and a smaller ECO allowance, a flop off its chain and a short spare list fail the check, 382 s
    check_floorplan: all checks passed on build/nlm_top_spares/final.odb
    unchained_flop: rejected (FAIL chains: 1 flops on no chain, lengths 732 738 733 734 103)
    spare_list: rejected without spare_c37_flop_2 (FAIL spares: 74 spare flops off the chains, 665 cells listed, 1 problems {74 spare flops found, 73 listed})
    flat_timing: PASS: setup and hold at slow, fast in func, shift
    clock_tree: PASS: skew at most 0.6 ns and insertion at most 4.6 ns at slow, fast in func, shift
    hold_buffers: PASS: nlm_tile 0.96%, nlm_top 2.21% against under 8.0%
    utilization: PASS: nlm_tile 57.89% (target 58.0%), nlm_top 47.90% with its spare cells, 46.74% without (target 52.0%)
    channels: PASS: 3 channels at most 12.0 um, 684 pin pairs (build/nlm_top_spares/final.odb)
    tm2_spacing: PASS
    antenna_strict: PASS: antenna ratios with a diode counted only at or below the layer judged (build/nlm_top_spares/final.gds)
    four_state nlm_top: PASS, rtl: PASS ...; final: PASS ...
    release_sums: PASS, 6 files of releases 1.1 and 1.2 equal their released checksums

The clock-path slew check does not apply, as before, since the SDC sets no
``-clock_path`` limit.

``make release`` then judged the tile with the release bars against those
records (``SIGNOFF PASS nlm_tile: 29 passed``, its record within 2%). The
top with spares' release run was still in its DRC deck when this record was
written. ``make handoff`` wrote the tile's views and the top with spares'
views with the spare list, and both of its checks passed::

    lef_pins: PASS: nlm_tile: 472 LEF pins, 662 rectangles against nlm_tile.gds, signal pins on the DEF's tracks
    liberty_timing: PASS: Liberty against flat slack at the tile pins in func, shift at slow, fast

The figures that this run recorded in ``runs/signoff.csv`` were not kept:
the release run records its own.

Loose ends of release 1.2
-------------------------

*105 against 108 added cells.* Sign-off's frozen check writes its start and
final layouts as text (``frozen/start.txt``, ``final.txt``). In record 021's
run, 859 instances are in the final and not the start: 751 fill cells, and
108 others, of which three are ``sg13g2_antennanp`` (``ANTENNA_122`` to
``ANTENNA_124``). Sign-off's figure of 105 leaves the three diodes out.

*Flat timing against sign-off.* The flat session read the SDC before any
parasitics, and its mean clock arrival took every register, the tiles' and
the memories' included, so the port budgets counted from
``u_stream_out.g_queue[1].beat_value[44]``, 70 ps earlier than sign-off's
reference ``u_line1.read_data[11]`` once extracted. The flat check now reads
the parasitics first, averages the top's own registers as sign-off does,
and fails when its reference register differs from the one in sign-off's
``effective.sdc``. On release 1.2's ECO top it reads::

    slow func: setup 0.079 (sign-off 0.0794), hold 0.170
    fast func: setup 2.310, hold 0.055 (sign-off 0.0547)

A fixture with the registers clocked 1.8 ns late now misses setup by
1.292 ns where the old check passed it with +0.547 ns. Port paths that
start or end at a tile pin are timed flat through the tile's cells, and the
four ``scan_in`` hold paths into ``u_tile0`` read 14 to 27 ps better flat
than sign-off reads them through the tile's Liberty view. That gap is the
view's, not the budgets'.

*Threads.* ``make release`` now runs the tile at 7 jobs and the top with
spares at 8. ``make signoff`` runs release 1.2's timing for the path table
at 4 jobs beside the spares' route and sign-off.

Not checked
-----------

The release run from a clean checkout was not made. The figures above are
from release 1.2's databases in the working build folder, rebuilt there by
the flow where their inputs changed.
