Release 1.1: tile timing views and antennas across block edges
==============================================================

Release 1.0 (record 019) signed off at both levels, with two gaps outside
the command's verdict: the tile's Liberty views read up to 0.417 ns
optimistic against flat timing at slow setup, and nets across the edges of
the tiles and memories had not been judged by an antenna deck that counts a
diode only where it is joined. This record gives the causes found on record
019's databases, the fixes (commits 361c443 and 2fa9d6a), and the release
run of commit 2fa9d6a.

Timing views: causes
--------------------

We timed the worst pins of record 019 twice at slow, with the tiles as
their Liberty views and flat, and read the paths side by side. Three causes
showed, each alone on some pins.

*Input slew.* ``write_timing_model`` times every arc at the session's input
slew, which was zero, and the top drove some tile inputs far slower. The
return bus leaves the loop-back register, an ``sdfrbpq_1``, with a 0.468 ns
slew into ``u_tile3/ret_in_data[0]``; flat timing gave that tile's
feedthrough 0.703 ns and the view 0.508 ns. Between tiles, at 0.093 ns, the
feedthrough was 0.564 ns flat against the same 0.508 ns. The feeder's
registers drove ``u_tile0``'s column bus over the west margin with up to
1.65 ns (``col_in_shift[3]``), and the scan links between tiles ran at
1.22 to 1.46 ns. A trial view written at 0.3 ns of input slew moved every
setup arc by +0.12 ns, so the views do take the session's slew.

*Derates on the check arcs.* The top's ``set_timing_derate`` reaches the
view's delay arcs (the 0.508 ns above is 1.05 times the table), but never
its setup and hold arcs, and ``write_timing_model`` leaves the derates out
of them. Inside the tile, flat timing stretches the data path by 5% and
shortens the capture clock by 5%, so every setup arc was short by 5% of the
internal data delay plus the insertion delay: 0.09 to 0.13 ns on
``chain_in_data`` and ``col_out_data``, whose worst paths end at the next
tile's chain inputs.

*The clock pin.* The views were timed with no slew at ``clk``; the top's
tile clock buffers deliver 0.065 to 0.067 ns at slow and 0.026 to 0.029 ns
at fast, and the tile's first clock buffer is 10 ps slower for it. The
view's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs are not added
by the timer (the capture clock ends at the tile's ``clk`` pin, and the setup
arc holds the insertion), so they only guide the top's tree.

Timing views: fix
-----------------

``flow/tile_view.tcl`` writes every view of the flow and of the hand-off:

* data inputs at 0.25 ns in the slow and typical views and at zero slew in
  the fast one (the smallest data delay gives the largest hold arc), the
  clock pin at 0.066, 0.045 and 0.028 ns,
* ``max_transition : 0.25`` on every data input of every view, so that the
  top's repair and sign-off's electrical check hold the top to the slew of
  the slow view,
* each setup and hold arc replaced by the derated tile's value, taken from
  the input's slack with an input delay of zero, no uncertainty and the
  outputs left out.

To show that the replacement measures what ``write_timing_model`` measures,
we wrote the slow view once with the derates set to 1: all 746 check arcs
equalled the model's own to 0.01 ps. With the derates the arcs grew by 0.069
to 0.286 ns. On record 019's databases, with only the views replaced, the
pins that the top drives within 0.25 ns turned pessimistic at slow setup (by
up to 0.232 ns, on the return bus), and fast hold went from -0.081..+0.035
to -0.084..+0.021 ns (Liberty less flat). The pins still optimistic were those
driven above the bound (``u_tile0``'s column bus up to +0.248 ns, the scan
links up to +0.217 ns), which the top had no reason to repair.

The top's repair now sees the bound. In the trial of commit 361c443 global
route left no tile input above 0.247 ns but ``test_mode``, at 3.79 ns:
repair leaves a net under case analysis alone, and the flow holds
``test_mode`` at 0. The top now lifts that case while ``repair_design``
runs before global routing and in the ECO; a first version ran it before
any parasitics were estimated, saw no wire on the 4 mm net and left it
(commit 2fa9d6a estimates them first). The Liberty check now covers
``func`` and ``shift``, each with views of its own mode.

Antennas across block edges
---------------------------

The kit's antenna deck, copied with a diode counted only where it joins the
net at or below the layer judged, found two nets over the limit of 200 on
record 019's top, each as two gate fingers inside a memory::

  miss: Ant.b_Metal3 ... Ant.b_TopMetal2: sum_m1_m3 244.69 against 200, ... in u_line1.g_memory[0].u_sram.u_macro
  miss: Ant.b_Metal3 ... Ant.b_TopMetal2: sum_m1_m3 228.67 against 200, ... in u_line1.g_memory[1].u_sram.u_macro

Traced in the GDS, the first is ``net8937`` to ``A_ADDR[5]``: Metal2 71.2
(of which the memory's own 13.93 um2 over its 0.2 um2 gate, 69.3), Metal3
172.6, all on the top's side along the pin row before the net climbs to
Metal4 towards its driver about 220 um away. OpenROAD's check on the same net read
a cumulative 174.10 at Metal3: it leaves out the memory's
``ANTENNAPARTIALMETALAREA``. The second is ``A_ADDR[6]`` of the next memory
(``net8941``), the same way. No net across a tile's edge was over the limit,
with the tile-edge diodes of that run. The same deck on the bare memory
GDS found nothing. The fix puts a diode just outside the memory's pin edge
beside every input driven from more than 20 um away (526 in the trial).

Release run
-----------

The release run began from a clean clone of commit 2fa9d6a in a build folder
of its own, with one ``make signoff``, then ``make release`` and
``make handoff``. While the top's sign-off ran, the clone was brought to
commit 8b077a9, which changes only the hand-off's Liberty script (below):
``make signoff`` and ``make release`` never read it. ``make signoff`` took
8,130 s and returned 0.

An earlier start of the same run, on commit 361c443, was stopped after 13
minutes in favour of commit 2fa9d6a: its trial showed ``test_mode`` still
at 3.79 ns at global route.

Sign-off
--------

::

  SIGNOFF PASS nlm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================  ==================  ==================  ==================
figure                         tile                top                 top, record 019
=============================  ==================  ==================  ==================
setup, slow (func)             +0.076 ns           +0.009 ns           +0.194 ns
hold, fast                     +0.047 ns           +0.052 ns           +0.050 ns
clock-pin slew, typical        51.4 ps             51.0 ps             50.1 ps
worst tile-pin slew, slow      --                  0.225 ns (0.25)     --
worst capacitance, slow        --                  290 fF (300)        279.5 fF (300)
static IR drop, VDD / VSS      0.060% / 0.054%     0.135% / 0.133%     0.123% / 0.120%
power at the workload (typ.)   44.33 mW            213.16 mW           213.01 mW
standard-cell area             533,620 um2         390,205 um2         383,125 um2
=============================  ==================  ==================  ==================

The tile is the same as in record 019, to its sign-off figures. The top's
worst setup path now runs from ``u_stream_in.rows_in[4]`` to ``A_ADDR[4]``
of ``u_line1.g_memory[0]``, through a chain of buffers with about 0.1 pF
on each stage that carries the address along the memories of the pass; the
worst pin slew at the tiles is ``u_tile1/scan_in[2]``.

Top flow
--------

===================================  ==========  =========
stage                                setup (ns)  hold (ns)
===================================  ==========  =========
8_detail_place (placement RC)        +0.181      --
9_cts, before repair                 -0.453      --
9_cts                                +0.116      --
10_global_route (overflow 0)         +0.112      +0.050
12_eco, on the routed extraction     -0.075      -0.027
12_eco, after round 1                -0.169      +0.049
12_eco, after round 2                +0.009      +0.052
===================================  ==========  =========

Before global routing the top placed 383 diodes at the tiles' edges and 526
beside memory inputs, and ``test_mode``'s repair added its buffers. The ECO's
first round lost setup on the nets it rerouted, and the second recovered it;
the final margin of 9 ps is thin, and no further round was tried.

Own checks
----------

``make signoff`` ran them on the same databases::

  flat_timing: PASS: setup and hold at slow, fast in func, shift
    slow func: setup wns 0.009, hold wns 0.170; fast func: hold wns 0.052
  clock_tree: PASS: slow func: skew 0.557 ns, insertion 3.798 ns
                    fast func: skew 0.278 ns, insertion 1.679 ns
  clock_slew: NOT APPLICABLE: no set_max_transition -clock_path in the SDC
  hold_buffers: PASS: nlm_tile 0.96%, nlm_top 2.27% against under 8.0%
  utilization: PASS: nlm_tile 57.89% (target 58.0%), nlm_top 46.59% (target 52.0%)
  channels: PASS: 3 channels at most 12.0 um, 684 pin pairs
  tm2_spacing: PASS
  antenna_strict: PASS, 0 markers (klayout 10.4 min)
  scan_shift nlm_top: PASS, chains of 4849,4850,4849,4854,99 flops in 13_final shift exactly
  four_state nlm_tile: PASS, rtl and 13_final
  four_state nlm_top: PASS, rtl and 13_final

Hand-off views
--------------

A trial of the same databases in a second checkout showed the shift view
optimistic at ``rst_n`` by 1.142 ns: in shift mode the top passes ``rst_n``
from its port to the tiles through the reset bypass and times it with
``set_max_delay -ignore_clock_latency``, while the view's recovery arc took
credit for the tile's clock insertion. Commit 8b077a9 times that arc alone
with an ideal clock in the shift view, which read it 0.043 to 0.084 ns
pessimistic in the trial.

In the release run ``make handoff`` wrote every view, and both checks
passed::

  lef_pins: PASS: nlm_tile: 472 LEF pins, 662 rectangles against nlm_tile.gds, signal pins on the DEF's tracks
  func slow setup: 1680 pins, Liberty less flat from -0.308 to -0.001 ns, worst pin slack Liberty 2.542, flat 2.808 ns
  func fast hold: 1680 pins, Liberty less flat from -0.049 to +0.015 ns, worst pin slack Liberty 0.120, flat 0.137 ns
  shift slow setup: 1680 pins, Liberty less flat from -0.308 to -0.001 ns, worst pin slack Liberty 27.947, flat 27.985 ns
  shift fast hold: 1676 pins, Liberty less flat from -0.049 to +0.015 ns, worst pin slack Liberty 0.120, flat 0.137 ns
  liberty_timing: PASS: Liberty against flat slack at the tile pins in func, shift at slow, fast

The largest optimism is 0.015 ns (``chain_out_data`` at fast hold), against
the limit of 0.05 ns, and the largest pessimism 0.308 ns, on the return bus
at slow setup, where the top drives about 0.1 ns and the view is timed at
0.25 ns. In ``shift`` the four ``rst_n`` pins have no hold check in either
view, since the top's SDC gives the port none.

Release bars
------------

``make release`` on the same databases, with the figures compared against
those that ``make signoff`` had just recorded in ``runs/signoff.csv``::

  SIGNOFF PASS nlm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS nlm_top: 31 passed; not applicable: frozen, rebuilt, faults

Open and not run
----------------

Nothing of the two gaps of release 1.0 stays open. ``signoff/pending`` keeps
the six mutant survivors. The top's setup margin fell from +0.194 to
+0.009 ns, on a memory address path that does not touch a tile; we did not
try to win it back in this release. The hand-off self-test
(``make handoff-self-test``) ran on the trial's views, not in the release
run; its half-track case had named the pin's Y of an older tile, which the
moved pin no longer has (commit 1506ade). The views' slew bound is checked
where the block's own top drives the tile pins; a flow that places the tile
anywhere else must meet it itself.
