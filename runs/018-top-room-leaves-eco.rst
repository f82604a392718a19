Top: room for repair, clock leaves, the memory lead and the ECO's route
=======================================================================

Record 017 left the top with setup at -1.056 ns, memory inputs over their
slew limit and a clock-pin slew of 327.8 ps on the block tags' gated trees.
Reading its logs and paths gave five causes, each fixed in the flow
(commits c64f5d2, b7101dc and 7c1955d). The trials below ran the committed
scripts in second checkouts with build folders of their own, from the placed
top of record 017 and the tile of record 014; the release run of record 019
rebuilds both levels from a clean clone.

Causes
------

*Repair had no room.* At a placement density of 0.75 the strip's middle was
80 to 86% full in 100 um bins, while its east end stood empty. Global route's
repair reached +0.102 ns, and the legalization after it moved cells up to
365 um::

  10_global_route.log: final | ... | 0.102 | ... u_normalizer.reference[7]/D
  max displacement          364.8 u
  10_global_route.txt: wns -1.031 tns -2.341

The worst path then ran through ``fanout10376``, a ``sg13g2_buf_1`` at
x = 858 um whose loads included ``u_column_feeder.col_data[79]`` at
(40, 503) um: 0.68 pF and a 4.21 ns slew. The density is now 0.6.

*The ECO timed new nets as bare pins.* Its repair read the extraction only,
so every net that it changed or added had no parasitics (``EST-0027 no
estimated parasitics. Using wire load models``). The final worst path went
through ``fanout10412``, a ``sg13g2_buf_1`` that the repair had added, with
0.24 pF of routed wire and a 1.52 ns slew. The stage now estimates every net
from placement and reads the extraction over the estimates.

*The ECO's route moved repaired paths.* A whole new global route after the
repair put long nets on other tracks than the extraction that the repair
was timed on. Global route now follows the stage's changes incrementally,
and every net that the repair leaves alone keeps its guides. On the rebuilt
tile this was worth 0.08 ns at sign-off (table below).

*The tree builder's leaves on long, flat boxes.* Each block tag entry's 87
registers span up to 2.2 mm of the strip. The tree builder's H-tree over
that box left ``clkbuf_4_11__f_u_block_tags.g_entry[6].entry_clk`` at
x = 761 um driving registers at x = 1,804 to 2,079 um. A gate whose
registers span more than 300 um now drives one buffer for each 300 um group
of them, and the tree builder builds a tree under each (14 gates, 58
groups). A register more than 250 um from its leaf buffer moves to a nearer
leaf of the same tree (16 moved; 39 stay, at 250 to 507 um). The worst
register clock slew at slow on global-route estimates went from 0.342 to
0.108 ns.

*The memories' clock came 2.1 ns early.* With the read-data registers at
the memory pins, the routed trial read +2.86 ns on the read paths and
-0.17 ns on the address inputs::

  worst read path slack 2.974472 at u_line2.read_data[77]$_DFF_P_/D
  in -0.173995 {u_line1.g_memory[0].u_sram.u_macro/A_ADDR[7]}

The memory branch now gets trim buffers to a lead of 0.9 ns.

ECO rounds
----------

With those fixes the top's ECO still varied from run to run, since each new
detailed route moves some repaired paths. Three settings on the same routed
trial (setup slow and hold fast on the flow's extraction):

=============================================  ==========  =========  ==========================
ECO                                            setup (ns)  hold (ns)  electrical after the ECO
=============================================  ==========  =========  ==========================
one round, margins 0.05 ns and 10%             +0.048      +0.046     6 memory inputs over slew,
                                                                      1 pin over capacitance
one round, 20%, memory input buffers           -0.109      +0.041     1 pin over capacitance
two rounds, 0.1 ns and 20%, input buffers      +0.058      +0.047     clean
=============================================  ==========  =========  ==========================

The two-round ECO's first round ended at +0.042 ns with no electrical miss,
and its second changed 25 cells (13 of them memory input buffers). The first
of them, signed off in a trial run (its LVS needed the tile's own
sign-off folder, which the trial lacked), read setup +0.0479 ns at slow and
passed the clock check, with the six memory-input slews (worst 0.681 ns
against 0.595) and one capacitance (306.0 fF against 300) over. Its
``max_fanout`` report lists a ``sg13g2_buf_1`` with 15 loads, eight of them
antenna diodes that the ECO's antenna rounds put on its net.

Tile
----

The tile's ECO, rebuilt from a clean build in a trial with the ECO stage of
each commit:

==========================================  ============  ==============
ECO route                                   flow (setup)  sign-off setup
==========================================  ============  ==============
before the ECO (detailed route)             +0.144 ns     --
whole new global route (c64f5d2)            +0.027 ns     -0.012 ns
new guides for changed nets only (b7101dc)  +0.105 ns     +0.076 ns
==========================================  ============  ==============

Before and after
----------------

==============================  ===============  ===================
figure (top, trial)             record 017       this record
==============================  ===============  ===================
global route, after repair      -1.031 ns        +0.116 ns
max legalization move (GR)      364.8 um         43.4 um
detailed route, extracted       -0.409 ns        -0.028 ns (1)
setup at sign-off, slow         -1.056 ns        +0.048 ns (2)
clock-pin slew, typical         327.8 ps         passes (2)
==============================  ===============  ===================

(1) Paths that sign-off times. The flow leaves ``scan_en`` free, and its
paths into the memories read -0.164 ns there; sign-off holds ``scan_en`` by
case analysis in each mode.

(2) The one-round ECO of the first row above, in a trial sign-off run that
was stopped during DRC.

Not checked in these trials: the flat timing and the other own checks, and
a whole sign-off of the two-round ECO; the release run of record 019 does
both from a clean clone.
