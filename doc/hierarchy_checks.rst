Hierarchy checks
================

The filter is built in two levels. Four copies of the hardened ``nlm_tile``
(``u_tile0`` to ``u_tile3``, west to east) sit in one row along the north edge
of the die, and ``nlm_top`` holds its own logic and the seven memories. Sign-off
times each level on its own and sees the tile at the top only through its
Liberty view, so whatever depends on both levels at once is judged by the
short checks in ``scripts/hier``. They cover flat timing, the clock tree across
the hierarchy, hold-buffer area, utilization, the channels between the tiles,
TopMetal2 spacing and antenna ratios across the edges of the tiles and
memories.

Every check runs from the project's root, prints its figures and one summary
line, and exits 0 on a pass, 1 on a miss and 2 when it cannot run. A missing
file, an SDC line that matches nothing and a net without parasitics all count
as "cannot run", never as a pass.

==================  ===============================  ==========================================
check               reads                            limit
==================  ===============================  ==========================================
``flat_timing``     both levels' sign-off netlists   setup and hold slack not negative at
                    and parasitics, the top's SDC,   slow and fast, in ``func`` and ``shift``,
                    sign-off's constraints as read   port budgets from sign-off's registers
``clock_tree``      as ``flat_timing``               skew at most 0.6 ns, insertion delay at
                                                     most 4.6 ns, at slow and fast
``clock_slew``      the top's SDC, then as           the SDC's ``set_max_transition
                    ``flat_timing``                  -clock_path``, if it sets one
``hold_buffers``    each level's final database      under 8% of the level's cell area
``utilization``     each level's final database      tile 58%, top's own logic 52%, spare
                    and the top's spare list         cells included
``channels``        the top's final database         at most 12 um, every pin pair on one track
``tm2_spacing``     the top's final GDS              5 um beside TopMetal2 wider than 5 um
                                                     over a parallel run of more than 50 um
``antenna_strict``  the top's final GDS and          the kit's antenna ratios, with a diode
                    database                         counted only where it joins the net at
                                                     or below the layer judged
==================  ===============================  ==========================================

Running the checks
------------------

The Tcl checks start their own tool (``sta`` or ``openroad``) from the first
lines of the file, so they are called like any program. Options are given as
``--name value``, and ``--help`` lists them with their defaults::

    scripts/hier/flat_timing.tcl [--signoff build/signoff] [--constraints constraints]
                                 [--corners "slow fast"] [--modes "func shift"]
    scripts/hier/clock_tree.tcl  [same as above]
    scripts/hier/clock_slew.tcl  [same as flat_timing]
    scripts/hier/hold_buffers.tcl [--nlm_tile build/nlm_tile/13_final.odb]
                                  [--nlm_top build/nlm_top/13_final.odb] [--levels "nlm_tile nlm_top"]
    scripts/hier/utilization.tcl  [same as hold_buffers] [--spares LIST]
    scripts/hier/channels.tcl     [--nlm_top build/nlm_top/13_final.odb]
    $PYTHON_EXE scripts/hier/tm2_spacing.py [--gds build/nlm_top/13_final.gds]
    $PYTHON_EXE scripts/hier/antenna_strict.py [--gds build/nlm_top/13_final.gds]
                    [--odb build/nlm_top/13_final.odb] [--threads 8]

``--self-test`` on any of them builds small inputs under ``build/hier/fixtures``
(with ``scripts/hier/fixtures.py`` for all but the GDS), runs the check on a
good input and on bad ones, and passes only when each bad input fails for the
reason it was made for. ``scripts/hier/self_test.sh`` runs all eight. Reports
and session logs go to ``build/hier/CHECK``.

Flat timing
-----------

One ``sta`` session holds one corner and one mode. It reads the standard cells'
and the memory's Liberty for the corner, both levels' ``layout/final.v`` from
sign-off and links ``nlm_top``. The top's SPEF is read, then the top's SDC
of the mode with the tree marked as built, and the top's SPEF once more,
because a load set after ``read_spef`` is timed wrongly until the SPEF is read
again. Sign-off reads its files in the same order. The tile's SPEF is then
read once for each instance with ``-path u_tileK``. Read twice, as a first
form of this order did, it made the paths at the tile pins up to 0.6 ns
slower than through the tile's Liberty views, and the hand-off's comparison
of the two failed on 29 pin groups. The corners are
``slow_1p08V_125C`` and ``fast_1p32V_m40C``. The kit has no fast view of the
memory at -40 C, so its ``fast_1p32V_m55C`` view stands in.

The check reports worst and total slack and the failing endpoints for setup
(recovery included) and hold (removal included), the worst port path (from an
input or to an output port) for each, and writes the worst paths to
``build/hier/flat_timing/CORNER_MODE.paths``. Any negative slack is a miss.

It refuses to run when a driver lacks parasitics for some of its loads, since
those wires would be timed as if they had none. Drivers whose net reaches no
load, such as the tree builder's dummy loads, are left out of this count. Note
that a plain wire through a tile (``ret_out_data = ret_in_data``) joins two
top-level nets whose parasitics the timer cannot put together, so every net that
crosses a tile must end on a cell inside it.

Left out: the typical corner, pulse width, slew and capacitance limits, and the
tile's own SDC, whose port budgets have no meaning in the flat design. A port
path into or out of a tile is timed through the tile's cells here and through
its Liberty view at sign-off, so such paths can still differ.

Seen to fail on the fixtures: 120 buffers between ``u_tile1`` and ``u_tile2``
missed setup at slow in ``func``, a clock to ``u_tile2`` delayed by 24 buffers
missed hold at both corners in both modes, and an SDC line naming a port that
does not exist and two top nets without parasitics stopped the check. With
the top's two registers clocked 1.8 ns after the tiles' and ``data_in``
reaching its register through 54 buffers, the input path missed setup at slow
in ``func`` by 1.292 ns. Counted from the mean over every register, as before,
it passed with 0.547 ns. A sign-off record whose budgets count from the other
top register was a miss in every session, and a sign-off tree without
``effective.sdc`` stopped the check.

Port budgets
~~~~~~~~~~~~

The top's SDC counts its port budgets from the register whose clock arrival
lies nearest the mean arrival (``at_mean_arrival`` of the sign-off helper).
Sign-off sees the tiles and memories as macros, so the mean is taken over the
top's own 2938 flip-flops, with the parasitics read. The flat session used to
read the SDC before the parasitics, and the helper then took the mean over all
19413 registers, the tiles' and memories' included. The register it picked
arrived 70 ps earlier than sign-off's once the parasitics were read, and input
paths came out up to 73 ps better than at sign-off. On ``s_axis_tvalid`` at
slow the flat check read +0.153 ns where sign-off read +0.079 ns.

The session now reads the SDC between the two reads of the top's
parasitics. While
the SDC is read, ``sta::all_registers`` returns only the registers of the top
itself (neither inside a tile nor a memory), which is the command the helper
finds its registers with. The check then writes the constraints as read to
``CORNER_MODE.sdc`` in its folder and compares the registers that the port
budgets count from with those in sign-off's
``timing/MODE/CORNER/effective.sdc``. Another register is a miss, and a missing
``effective.sdc`` stops the check. On ``nlm_top_eco`` both pick
``u_line1.read_data[11]`` (slow) and ``u_scheduler.phase[3]`` (fast) for
``clk``, and ``u_apb_regs.staged_width[3]`` for ``pclk``:

=============  ===============  ===============  ==================================
corner, mode   setup (ns),      hold (ns),       worst port path for setup (ns),
               flat / sign-off  flat / sign-off  flat / sign-off
=============  ===============  ===============  ==================================
slow, func     0.079 / 0.079    0.170 / 0.170    ``s_axis_tvalid``, 0.079 / 0.079
slow, shift    26.589 / 26.589  0.170 / 0.170    ``apb_paddr[6]``, 26.589 / 26.589
fast, func     2.310 / 2.310    0.055 / 0.055    ``s_axis_tvalid``, 2.310 / 2.310
fast, shift    28.534 / 28.534  0.055 / 0.055    ``apb_paddr[6]``, 28.534 / 28.534
=============  ===============  ===============  ==================================

Before the change, setup read 0.153, 26.590, 2.337 and 28.535 ns in the same
order. We also timed every port path that sign-off lists (624 to 1133 a
session) in the flat session. None read better than at sign-off by more than
sign-off's rounding, where before the largest gain was 73 ps at slow and 27 ps
at fast. The 8 to 12 paths that start or end on a tile's pin were not
compared, because the flat session times them into the tile.

On the top with spare cells (``nlm_top_spares``), sign-off and the flat check
both count ``clk`` budgets from ``u_block_tags.g_entry[5].value[4]`` (slow)
and ``u_block_tags.g_entry[4].value[53]`` (fast). Setup reads 0.078, 26.588,
2.309 and 28.533 ns and hold 0.167 and 0.051 ns, as at sign-off.

The worst port path for hold is ``apb_prdata[25]`` in the flat session (0.428
ns at slow, 0.141 ns at fast). At fast, sign-off's worst is ``scan_in[3]`` at
the pin of ``u_tile0`` (0.127 ns), which the flat session times to the first
flop of the tile's chain at 0.143 ns. The four ``scan_in`` paths into
``u_tile0`` read 14 to 27 ps better flat than at sign-off for that reason,
with the same budgets.

Clock tree
----------

From the same flat session, in ``func`` at both corners, the latency of every
register of ``clk`` is its late clock arrival at the active edge of its clock
pin, less the time of the clock edge at the ``clk`` port. It thus includes the
port's driving cell and the SDC's late derate. The registers are those of
OpenSTA's ``all_registers``: the flip-flops of the top and of every tile and the
seven memories, whose clock pins carry timing checks. Clock gates are not
sinks. The insertion delay is the largest latency over all of them. The skew is
the largest less the smallest over the flip-flops only: the memories are
clocked early on purpose, on a branch of their own, because their read path is
the one that binds, so their offset is a design choice and not skew. The
figures are also given per group (top, each tile, memories).

Left out: ``pclk``, early arrivals and common-path pessimism, and ``shift``
unless it is asked for. The check refuses to run when a driver in the clock
network lacks parasitics.

Seen to fail on the fixtures: ``u_tile2`` clocked through 24 extra buffers gave
a skew of 2.779 ns at slow and 1.149 ns at fast, and 90 buffers ahead of the
clock root gave an insertion delay over 4.6 ns at slow.

Clock-path slew
---------------

The limit exists only if the SDC sets it. The check first reads the text of
each mode's SDC and of the project files that it sources. If none of them holds
``set_max_transition`` with ``-clock_path``, it says so and exits 0, and that is
the case for the present top constraints.

Otherwise it runs a flat session for each corner and each mode that sets the
limit. The limits are recorded as the SDC sets them, for each clock and for
rise and fall. The clock network is walked from the clock's source through
wires and combinational arcs (buffers, inverters, clock gates, muxes) to the
register clock pins, and the slew at every pin on the way is compared with the
limit. We compare in the script because OpenSTA's own slew report kept
Liberty's limit (2.51 ns) on clock pins of a test netlist after
``set_max_transition -clock_path 0.3``.

Seen to fail on the fixtures: 2 pF on the top's clock root net gave 1.6 ns at
the tiles' clock buffers against a limit of 0.3 ns.

Hold buffers
------------

For each level's final database, the cell area is the area of every standard
cell (every ``CORE`` class except the spacers, which are the filler and decap
cells). Hold buffers are the cells that ``repair_timing -hold`` names
``hold<N>`` and every ``sg13g2_dlygate*`` cell, since nothing else in the flow
inserts delay cells. The top's count leaves out the memories and the tiles,
whose own buffers are counted at the tile. The share must stay under 8%.

Left out: buffers added by other repairs that also happen to fix hold.

Seen to fail on the fixtures: a tile with 21.64% hold buffers.

Utilization
-----------

The cells are counted as for the hold buffers, so clock buffers, hold buffers,
ties and antenna diodes count and filler and decap cells do not. The area they
are set against is that of the standard-cell rows outside every macro and tile,
each grown by its halo where the database holds one. The top's flow cuts its
rows around the macros and their halos, so
at the top the rows are the core less the memories, the tiles and their halos.
In the tile the rows are the core.

The targets are 58% for the tile and 52% for the top's own logic. A figure
above its target is a miss, with no tolerance, because we found no basis for
one.

A top with spare cells is given its spare list with ``--spares``. The top's
figure is then also reported without the cells named ``spare_c*``, and the
target is judged on the figure with them. The list must name exactly the spare
cells of the database, or the check misses, and a line that does not parse
stops it. ``nlm_top_spares`` reads 48.31% with its 720 spare cells (10,524
um2) and 47.06% without them, which is the routed top's own figure (record
027).

Seen to fail on the fixtures: a tile at 64.94%, a top at 60.96%, a top at
54.85% with its spare cells (49.77% without), and a spare list without one of
the spare flops.

Channels and pin alignment
--------------------------

The tiles are found by their master and taken in the order of their numbers.
The channel between two neighbours is the gap between their placed outlines,
and it must lie between 0 and 12 um with the two tiles side by side. On the
facing edges, every east pin of ``u_tileK`` is paired with the west pin of
``u_tile(K+1)`` of the same signal, found by exchanging ``_out_`` and ``_in_``
in its name (``col_out_data[3]`` with ``col_in_data[3]``, ``ret_in_data[3]``
with ``ret_out_data[3]``). Both pins are taken from the placed instance, that
is the tile's LEF pin through the instance's transform, and their centres must
have exactly the same y on the same layer. A pin on a facing edge without a
partner is a miss as well.

Left out: the pins on the other edges, and whether the top's router actually
joins a pair with one straight wire.

Seen to fail on the fixtures: two tiles moved 20 um east (a 30 um channel), a
tile raised by one Metal3 track (0.42 um), a LEF whose ``col_out_data[2]`` lies
one track above its partner, and tiles overlapping by 5 um. Copies of the
placed top with ``u_tile2`` and ``u_tile3`` moved 20 um, or ``u_tile1`` raised
one track, failed the same way.

TopMetal2 spacing
-----------------

The GDS layer 134/0 of the top cell is read flat and merged, so power straps,
rings and pins all take part. The parts wider than 5 um are those that survive
shrinking by 2.5 um and growing back, which drops a line of exactly 5 um. Every
pair of facing edges between such a part and any TopMetal2 shape that lie less
than 5 um apart and project onto each other over more than 50 um is a miss.
This is the kit's recommended rule TM2.bR, which the sign-off deck does not
run.

Left out: TopMetal2 fill (134/22), which has rules of its own.

Seen to fail on the fixtures: a 4 um wide line 4 um beside a 10 um line over
100 um, and a 2 um line 3 um beside one over 51 um. Lines exactly 5 um wide and
a run of exactly 50 um passed, as they should.

Antenna ratios across block edges
---------------------------------

Sign-off's antenna check runs the kit's deck, which counts a net as protected
once any diffusion is on it, even one that only a higher metal joins. The
router's own check reads the tile's abstract, which has no antenna values, and
leaves out the memory's metal behind each input pin. Nets that cross the edge
of a tile or a memory can therefore break the rule in the GDS while both
pass. ``antenna_strict`` runs a copy of the kit's antenna deck in which a
diode counts only where it joins the net at or below the layer being judged.
The copy is made at run time in ``build/hier/antenna_strict/`` from the
installed deck, by four substitutions that must each apply exactly once:

* the net-wide diode flag is set to 0,
* each layer's ratio evaluation also collects the diffusion on the net,
* that ratio reads 0 where more than 0.16 um2 of diffusion is joined,
* the rule folder points at the installed deck's own.

KLayout then runs the copy over the top's GDS, with the tiles and memories
merged (about 11 minutes and 2.7 GB, on one core in practice). Every marker
is a miss. The markers of one net (gates in one instance with the same
ratios) are reported together, with their rules, the worst cumulative ratio
against the kit's limit read from ``sg13g2_tech_default.json``, the gates'
location and the instance that holds them, found in the top's database.

With a diode counted per layer, the deck's rules for protected nets (Ant.e
and Ant.f, with their far higher limits) no longer apply, so this check adds
to sign-off's antenna check and does not replace it. A gate in a cell that is
placed many times is reported once by KLayout's hierarchical mode and is
counted back to every placement. KLayout's errors are found in its log by
the word "error".

Seen to fail on the fixtures: a gate on a large Metal2 plate without a diode,
the same with the diode joined only through Metal3 (which the kit's own deck
passes), a gate inside a placed cell, a deck whose substitution no longer
applies, a missing GDS, and reports that are corrupt, hold an unknown rule or
a value that does not parse. The same gate with the diode on Metal1 passed.
