NLM filter physical design
==========================

The chip is a long, flat block of about 4.0 by 1.27 mm. Four copies of the
hardened tile ``nlm_tile`` sit in a row along the north edge, seven
``RM_IHPSG13_1P_256x32_c2_bm_bist`` memories in a row along the south edge, and
the top's own logic fills the strip between the two rows and the margins
beside them. The column bus and the chain enter ``u_tile0`` from the west and
hop from tile to tile across narrow channels, and the return bus comes back
the other way. This note explains how the sizes, pins, power grid, clock and
scan chains were chosen, so that a change to any of them can be made with the
reasons in view. Ports and timing at the pins are in *NLM filter interface*,
the algorithm and the schedule in *NLM speckle filter specification*.

All numbers below are those of the current RTL. The flow derives the sizes
from the synthesized area each time it runs, so they move a little when the
RTL does, and ``scripts/check_floorplan.tcl`` holds every run to the rules
given here.

Tile
----

Size
~~~~

A level's area is its synthesized cell area times a growth factor, over its
target utilization. The factor covers scan, port buffers, the clock tree and
repair, and the utilization leaves room for routing. For the tile the target
is 58%. Buffers that ABC adds are removed before the count, since placement
and repair rebuild them where they are needed.

The first routed tile, sized with a factor of 1.2, was 68% full: its cells
had grown by 41% from synthesis to routing (run record 009). At 1.42 the
routed tile was 58.4% full (record 010); the factor is now 1.435, which
keeps the outline within its area limit of 950,000 um2.

=============================================  ==================
synthesized cell area (without ABC buffers)    372,489 um2
needed core area, 372,489 x 1.435 / 0.58       921,590 um2
core, square, on whole sites and rows          960.00 x 960.12 um
core margin, west and east / south and north   4.80 um / 7.56 um
die                                            969.60 x 975.24 um
=============================================  ==================

The core side is rounded up to whole sites (0.48 um) in x and whole rows
(3.78 um) in y. The margins are whole sites and whole rows too, so that every
track lines up with the die origin. After placement, with scan flops, port
buffers and repair, the tile was 62% full at the factor of 1.2 (477,000 um2 of
cells) and 68% after routing; at 1.42 it was 58.4% and at 1.435 it is
57.89% after routing (run records 010 and 019). Those figures are of the
release run; record 014's tile, from a synthesis 96 um2 larger, was one site
wider.

Pins
~~~~

The buses run west to east on Metal3. Each east pin sits on exactly the same
track as its west partner, so that at the top a channel is crossed by straight
wires with no jog. The order from south to north is the same on both edges:

====  ==================================  ==================================
 #    west edge                           east edge
====  ==================================  ==================================
0     ``col_in_data[0]`` ...              ``col_out_data[0]`` ...
125   ``col_in_data[125]``                ``col_out_data[125]``
126   ``col_in_valid``                    ``col_out_valid``
127   ``col_in_first``                    ``col_out_first``
128   ``col_in_shift[0]`` to ``[3]``      ``col_out_shift[0]`` to ``[3]``
132   ``chain_in_data[0]`` to ``[47]``    ``chain_out_data[0]`` to ``[47]``
180   ``ret_out_data[0]`` to ``[47]``     ``ret_in_data[0]`` to ``[47]``
====  ==================================  ==================================

The 228 pins of an edge are spread evenly over the core height on a whole
number of Metal3 tracks. With 956.34 um that is 9 tracks (3.78 um) apart, and
the group is centred on the core.

The south edge carries the rest on Metal2. The chains are split into four
regions from west to east, and chain ``k`` enters at a quarter of region
``k``'s width and leaves at three quarters. ``test_mode``, ``scan_en``,
``clk``, ``rst_n`` and ``tile_id`` sit 9.6 um apart around the middle of the
edge, where the top's clock and reset come up from the logic strip.

Each return bus bit gets a ``sg13g2_buf_4`` at both of its pins. Port
buffering leaves out an input that drives only an output, and a bare 965 um
wire would have no buffer at either port.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the tile's registers, so it
holds before and after the clock tree. The tile-to-tile path is the one that
sets them. It starts at the east-edge register of one tile and ends at the
west-edge register of the next, and the cycle is split as follows.

=====================================================  ========
setup uncertainty                                      0.25 ns
launching tile, clock to its east pin                  1.20 ns
channel (at most 12 um) and clock pin mismatch         0.10 ns
receiving tile, west pin to register setup             1.20 ns
spare                                                  4.77 ns
period                                                 7.518 ns
=====================================================  ========

A tile is therefore given 1.2 ns inside, and the SDC puts everything else
outside: input and output delays of 7.518 - 0.25 - 1.2 = 6.068 ns on the
column bus, the chain, ``rst_n`` and the scan ports. The spare stays with the
top, which needs it for the feeder's path to ``u_tile0`` and for the capture
register. In ``shift`` the same split holds against the 40 ns period, but for
``rst_n``: there the reset reaches every reset pin through the synchronizer's
bypass, a tree of about 2.6 ns at the slow corner, and the tester holds it
steady while it shifts, so the tile takes half the period and the top the
other half (the first routed tile missed recovery by 1.88 ns with 1.2 ns
inside).

The return bus is one cycle from the loop-back register in the east margin,
through all four tiles, to the capture register at ``u_tile0``'s west pins. A
tile may spend 0.9 ns on its feedthrough, which leaves
7.518 - 0.25 - 4 x 0.9 = 3.67 ns for the loop-back register's clock to
output, the three channels, both margins and the capture register's setup. In
the tile SDC the input and output delays of the return bus add up to
7.518 - 0.25 - 0.9 = 6.368 ns and are split evenly, 3.184 ns each.

Hold is the risk between neighbours, since their clock pins are matched only
to about 100 ps. A tile's outputs must not change before 0.20 ns after the
mean clock edge (output delay -min of -0.15 ns with 0.05 ns of hold
uncertainty). The next tile may then expect its inputs to hold until 0.10 ns
(input delay -min 0.10 ns), which is 0.20 ns less the 0.10 ns mismatch, with
no credit for the channel. The return bus outputs only need 0.10 ns, as their
data comes from the feedthrough's own input.

``tile_id`` is tied by the top and never changes. It carries the same
nominal budget as ``scan_en`` and ``test_mode`` (2.0 ns late, 0.10 ns early),
so its paths stay timed and keep most of the cycle. A zero delay would leave
the port with no budget at all, which sign-off rejects. ``scan_en`` and
``test_mode`` are held by case analysis in both modes.

Power grid
~~~~~~~~~~

The tile routes signals on Metal1 to Metal4 and keeps Metal5 for the supply.

=========  ======================================================
Metal1     rails on the rows, 0.44 um
Metal4     straps 1.60 um wide, VDD and VSS 2.0 um apart, pitch 37.44 um
Metal5     straps 3.00 um wide, 3.0 um apart, pitch 30.24 um, out to
           the tile edge; these are the tile's supply pins
=========  ======================================================

The Metal4 straps take about 9% of that layer's tracks. The Metal5 straps
cross the top's TopMetal1 straps wherever a tile lies, and the top joins them
there with TopVia1. A first static analysis of the placed tile, at 124 mW
(slow corner, 20% input activity, ideal clock) and fed over its Metal5 pins,
gave a worst drop of 0.40% on VDD and 0.43% on VSS, well inside the 1.5%.

Top
---

Floorplan
~~~~~~~~~

The width follows from the tile row. From west to east the core holds the
west margin, four tiles with three channels, and the east margin.

=======================  ==========  =========================================
west margin              72.00 um    routing to ``u_tile0``'s west pins
four tiles               3878.40 um  969.60 um each
three channels           28.80 um    9.60 um each
east margin              40.32 um    loop-back register
core width               4019.52 um
die width                4038.72 um  core margin 9.60 um each side
=======================  ==========  =========================================

The west margin carries the column bus (132 wires) up from the feeder and the
return bus (48 wires) down to the normalizer, about 180 wires in all. They run
on Metal2 and Metal4 at 0.48 um, so 90 tracks a layer, or 43 um. About a third
of the tracks go to supply straps and to the vias where each wire turns onto
its Metal3 pin, so the margin needs at least 65 um, and we give it 72 um
(150 tracks). ``chain_in_data`` of ``u_tile0`` is tied to zero and needs no
wires from the strip.

The east margin holds only the 48 loop-back flops and their wires to
``u_tile3``'s east pins, which share the same tracks, so 40.32 um (84 sites) is
plenty.

A channel is two halos of 4.8 um, with no rows in it. The bus crosses it on
straight Metal3 wires, and the top's supply straps pass over it.

The height follows from the area and from the strip's routing. The top's own
logic needs its synthesized area times 1.75 over 52% of free rows. The memory
band takes 33 rows (118.78 um of memory and a 3.78 um halo above its pins),
the tile band 257 rows and one halo row, and the logic strip in between is
made as many full rows as the rest of the area needs. The factor is larger
than the tile's because the strip carries the buses between the feeder, the
memories and the tiles along its length: at 1.2 (28 rows) and at 1.5 on the
wider die (32 rows) global route did not converge, while 38 rows routed with
no overflow (run records 007 and 012).

=============================================  ==================
top's logic (without ABC buffers)              245,372 um2
needed free area, 245,372 x 1.75 / 0.52        825,772 um2
free rows beside memories and tiles            230,024 um2
logic strip                                    40 rows (151.20 um)
free area in rows                              837,527 um2
core height                                    1254.96 um
die                                            4038.72 x 1270.08 um
=============================================  ==================

The die is thus a little over 3:1. Rows are cut under every macro and its
halo (4.8 um in x, 3.78 um in y), so no cell can land in a channel, between
two memories or under a tile's pins.

Macros
~~~~~~

The tiles stand in the north row with their tops on the core edge, ``u_tile0``
westmost, all in R0. The first lies 72 um from the core's west edge, so its x
(81.60 um) and y (287.28 um with the current height) are on the site and track
grid, and its pins land on the top's Metal3 tracks.

The memories stand in the south row on the core edge, 9.6 um apart, starting
360 um from the core's west edge. Their pins are all on one edge, which faces
south in R0, so each is mirrored (MX) to face the logic strip. They follow the
data from west to east: pass one's three memories next to the feeder, then
pass two's three, then the row memory. That is also the order of their
instance names, which the macro stage sorts by.

=========================================  ============  ===========
instance                                   x (um)        orientation
=========================================  ============  ===========
``u_line1.g_memory[0].u_sram.u_macro``     369.60        MX
``u_line1.g_memory[1].u_sram.u_macro``     795.84        MX
``u_line1.g_memory[2].u_sram.u_macro``     1222.08       MX
``u_line2.g_memory[0].u_sram.u_macro``     1648.32       MX
``u_line2.g_memory[1].u_sram.u_macro``     2074.56       MX
``u_line2.g_memory[2].u_sram.u_macro``     2500.80       MX
``u_row_memory.u_macro``                   2927.04       MX
=========================================  ============  ===========

Pins
~~~~

The streams leave through the south edge on Metal2, the input west of the
memory row and the output east of it, so that no stream wire crosses a
memory. Each group is 2.40 um (5 tracks) a pin and is centred in its gap. The
order from west to east is fixed:

=====  ===========================  ===========================
 #     input, x from 143.04 um      output, x from 3445.44 um
=====  ===========================  ===========================
0-63   ``s_axis_tdata[0]`` to       ``m_axis_tdata[0]`` to
       ``s_axis_tdata[63]``         ``m_axis_tdata[63]``
64     ``s_axis_tvalid``            ``m_axis_tvalid``
65     ``s_axis_tready``            ``m_axis_tready``
66     ``s_axis_tlast``             ``m_axis_tlast``
67     ``s_axis_tuser``             ``m_axis_tuser``
=====  ===========================  ===========================

The west edge takes everything else on Metal3, 2.10 um (5 tracks) apart from
the strip's bottom up: ``scan_in[0]`` to ``[4]``, ``scan_out[0]`` to ``[4]``,
``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``presetn``, ``pclk``, then
the APB (``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``). They end at
about y = 211 um, below the tile row, next to the APB registers and the reset
synchronizers.

Power grid
~~~~~~~~~~

The top routes signals on Metal1 to Metal5. Its grid is:

===========  ===============================================================
Metal1       rails on the rows, 0.44 um, joined to TopMetal1 by via stacks
Metal5       across each memory, 2.0 um wide, pitch 30 um, joining the
             memory's Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) to
             TopMetal1
TopMetal1    straps 3.0 um wide, pitch 75.6 um, over the whole core,
             joined to the tiles' Metal5 pins by TopVia1; the first
             pair stands 36 um into the west margin
TopMetal2    straps 4.0 um wide, 5.0 um apart, pitch 75.6 um, out to the
             die edge; these are the top's supply pins
===========  ===============================================================

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for over 50 um. The straps are 4 um wide, below that limit, and stand
5 um apart all the same. The memory stripes cross both ``VDD!`` (the lower
39 um of the macro) and ``VDDARRAY!`` (the upper 73 um), which the global
connection puts on VDD.

The margins have rows but no tile or memory to share a strap with, so the
TopMetal1 offset puts a strap pair in each: at 45.6 and 51.6 um in the west
margin and at 3674.4 and 3680.4 um in the east one. With the first offset we
tried (13.6 um), the west margin's rows were fed from one side only and VSS
dropped 1.80%. A static analysis of the placed top at 60 mW of its own logic
(slow corner, 20% input activity, ideal clocks, fed over all TopMetal2
straps) now gives 0.78% on VDD and 0.76% on VSS. The tiles' current is not in
this figure, since their timing views carry no power, and their own drop
comes on top of it.

Constraints
-----------

Each level has one SDC a mode, ``constraints/<level>.func.sdc`` and
``constraints/<level>.shift.sdc``. They create the clocks, set the case
analysis and source ``constraints/<level>.shared.sdc``, which holds the clock
uncertainty (0.05 ns hold, 0.25 ns setup), the 5% derates on cells and nets,
the port driver (``sg13g2_buf_4``) and load (10 fF), and the budgets by
interface. The flow reads the functional SDC at every stage. A warning while
it is read stops the stage, so a constraint that matches nothing never
passes unseen.

============  =========  =========  =======================================
mode          clk        pclk       case analysis
============  =========  =========  =======================================
func          7.518 ns   20 ns      ``scan_en`` = ``test_mode`` = 0
shift         40 ns      40 ns      ``scan_en`` = ``test_mode`` = 1
============  =========  =========  =======================================

At the top, the streams have 3.4 ns on inputs and 3.0 ns on outputs and the
APB 10 ns each way, all from the mean arrival of their clock. The APB
requester holds ``PSEL``, ``PWRITE``, ``PADDR`` and ``PWDATA`` from the setup
phase to the end of the access phase, where ``PRDATA`` and ``PSLVERR`` are
sampled, so those paths get two ``pclk`` cycles. The scan ports take a
quarter of their clock's period each way.

The exceptions at the top, each with its reason in the SDC:

=========================================  ===========  ================
paths                                      bound        hold
=========================================  ===========  ================
``rst_n`` (asynchronous)                   clk period   not checked
``presetn`` (asynchronous)                 pclk period  not checked
into ``u_request_sync`` first stage        clk period   not checked
``held_set`` to the compute copy           clk period   not checked
into ``u_acknowledge_sync`` and            pclk period  not checked
``u_loaded_sync`` first stages
APB request inputs to read outputs         2 pclk       first edge
=========================================  ===========  ================

The bounds use ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. There are no clock groups and no other false paths.

Clocks
------

Up to placement the clocks are ideal. The targets for the tree are a skew of
0.6 ns and an insertion delay of 4.6 ns across the hierarchy, with the four
tiles' clock pins matched to about 100 ps, which the tile budgets above take
for granted. Liberty limits every net, the tree included, to a fanout of 8,
so the tree is built with leaf clusters of at most 8 sinks, 60 um across, and
a buffer every 100 um on the trunk.

The tree builder can leave a small gated tree's root driving more loads than
Liberty's fanout of 8 (16 in one tile run), so right after the tree any
clock net with more than 8 loads has them split into groups of 8, each
behind an ``sg13g2_buf_16``.

The flow reads the ``func`` SDC but lifts its case analysis on ``scan_en``:
repair then buffers that net, which reaches every scan flop (4,125 in a
tile, left unbuffered in the first routed tile), and hold repair sees the
shift paths. Sign-off's modes and the timing views keep the case analysis.

Once the tree is built, the SDC is read again with ``clock_tree_built`` set,
so the port budgets count from the measured mean arrival at each corner.
Setup and hold are then repaired together, with margins of 0.10 ns and
0.05 ns.

The repair leaves hold misses on paths that start or end at a port alone
(the search for them uses a margin of 0.15 ns, since routing took one tile
output 0.08 ns below its estimate after the tree). In
the tile these are the east outputs (an early register, less the -0.15 ns
output delay) and the west inputs into late registers, each a few tens of
picoseconds. We put an ``sg13g2_dlygate4sd1_1`` ahead of each such output's
port buffer, or ahead of the register that such an input reaches, wherever
setup has at least 0.5 ns of slack there.

Note that ``report_clock_skew`` mixes the corners. In the tile it reads
1.1 ns, which is the fast corner's earliest register against the slow
corner's latest. At one corner the registers lie within a few tenths of a
nanosecond of each other.

The top's ``clk`` tree is laid out from the floorplan rather than left to
the tree builder. The registers it must reach lie in a strip 4 mm long and
about 160 um high, plus a column of feeder registers up the west margin and
the loop-back register in the east margin, and the four tiles' clock pins sit
on the strip's north edge at a pitch of one tile (about 975 um). The tiles'
registers are clocked their own insertion delay after the pin, about 1.50 ns
at the slow corner, which the flow reads from the tile's slow Liberty view
(``max_clock_tree_path`` of ``clk``). A single tree balanced over the whole
strip spread the top's registers over about 0.9 ns (run record 013), so the
top now builds the upper levels itself and leaves only the regions to the
tree builder:

- A feed of ``sg13g2_buf_16`` repeaters, one every 400 um, runs from the west
  ``clk`` pin along the middle of the strip to the middle of the tile row.
  That takes six repeaters and the trunk's root.
- The root drives two matched branches, each with a repeater halfway, to the
  middle of each pair of tiles, and each branch drives two taps, one right
  below each tile's pin. The four paths from the root to the taps have the
  same shape and length.
- Each tap drives its tile's pin through one buffer 12 um below it, and two
  regions of the strip: the part west of the pin and the part east of it,
  out to the midpoints between pins (the die's edges for the outer two). A
  region has one root for its registers and one for its clock gates (split
  in groups of 8, for Liberty's fanout limit), each placed at the centroid
  of its sinks.
- The tree builder then builds a tree from each region root and from each
  clock gate's output, with clusters of at most 8 sinks, 60 um across, and
  one from ``pclk``.
- A clock gate whose registers span more than 300 um of the strip drives one
  ``sg13g2_buf_16`` beside it, and that buffer drives one buffer in the
  middle of each group of the gate's registers that lies within 300 um; the
  tree builder builds a tree under each group's buffer instead of under the
  gate. The block tags' eight entries, 87 registers each, are spread over up
  to 2.2 mm of the strip, since each entry's bits go to units at both ends.
  Under one tree per gate, the tree builder's H-tree over so long and flat a
  box left leaf buffers over 1 mm from their registers, and a clock-pin slew
  of 327.8 ps at the typical corner against the limit of 150 ps (record
  017). With the groups, 14 gates give 58 groups.
- After the tree, a register more than 250 um from its leaf buffer moves to
  the nearest leaf net of the same tree whose buffer is within 250 um and
  has room under the fanout limit of 8. A region's tree over the east margin
  and the strip had left one register 1 mm from its leaf buffer (0.34 ns of
  slew at slow on global-route estimates).
- The memories get a branch from the trunk's root: one ``sg13g2_buf_16``
  in the middle of the memory row and one at each memory's clock pin. They
  are clocked 0.9 ns ahead of the top's registers at the slow corner. Their
  read-data registers stand at the memories' output pins, so the read path
  needs little of that lead, while the address and data inputs lose all of
  it. With the branch's own lead of 2.1 ns, the routed top read +2.86 ns on
  the read paths and -0.17 ns on the inputs (record 018); 0.9 ns leaves
  both with more than 1 ns.

A region's tree is shorter than the tile's, so its registers would come
early. The delay that a region needs is added once, ahead of its roots: one
``sg13g2_buf_2`` (about 0.1 ns at the slow corner) for each 0.1 ns that the
region's mean register arrival lies before the latest of the regions' and
the tiles' registers. The memory branch gets the same ahead of its middle
buffer, to the target less its lead. A tile whose registers come early gets the same at its
pin buffer. This is done in three rounds right after the tree, on placement
estimates, since a buffer's delay is measured only once it is placed; again
on global-route parasitics before the route; and a last time in the ECO
stage on the routed block's extraction. On the routed top of record 017
this took 196 trim buffers (143 after the tree, 21 on global-route
parasitics, 32 on extraction, where the east end of the strip came out up
to 0.47 ns early), and across the hierarchy the registers' clocks lay
within 0.364 ns at the slow corner (insertion 4.133 ns) and 0.183 ns at the
fast one. With the gated groups and the memory lead of the release run
(record 019) they lay within 0.509 ns at slow (insertion 3.924 ns) and
0.234 ns at fast, and in release 1.1 (record 020) within 0.557 ns at slow
(insertion 3.798 ns) and 0.278 ns at fast. Report: ``<n>_<stage>.clock_taps.txt`` under the level's
``reports/``.

Antenna diodes at the tiles' edges
----------------------------------

The tile's abstract gives its pins no antenna values, so the router's repair
at the top cannot see the gates behind a tile input, nor whether a tile
output reaches its top-level wire through a diffusion. Before global routing
an ``sg13g2_antennanp`` goes beside each tile input that a top-level cell or
port drives, and beside each top-level gate that a tile output drives. Nets
from tile to tile cross a 9.6 um channel only and get none. The release run
of record 020 put 383 diodes.

The memories need the same help for another reason. Their LEF gives each
input its gate area and the metal behind the pin (``ANTENNAPARTIALMETALAREA``,
up to 14.5 um2 of Metal2 on a 0.2 um2 gate, a ratio of 72 of the 200
allowed), but the router's check leaves that metal out. On record 019's top
two address nets ran along the memory's pin row on Metal3 (ratios of 135 and
173) before climbing to Metal4 towards their drivers, and their cumulative
ratios in the GDS read 228.7 and 244.7 (*Hierarchy checks*, section Antenna
ratios across block edges). Before global routing a diode
therefore goes just outside the memory's pin edge beside every input whose
driver is more than 20 um away, so that the router joins it to the pin on
Metal2 (526 diodes in the release run of record 020).

The flow holds ``test_mode`` at 0 by case analysis, and repair leaves a net
under case analysis alone. ``test_mode`` runs 4 mm from its west port to the
tiles' pins, where global routing gave it 3.8 ns of slew against the tile
views' bound of 0.25 ns. Before global routing and in the ECO the top lifts
the case while ``repair_design`` runs, on placement estimates before global
routing (five buffers on the tree's database of a trial).

Scan
----

Every flop becomes its scan twin under the same name, before the grid is
built:

=====================  =====================
synthesized            scan
=====================  =====================
``sg13g2_dfrbpq_1``    ``sg13g2_sdfrbpq_1``
``sg13g2_dfrbpq_2``    ``sg13g2_sdfrbpq_2``
``sg13g2_dfrbp_1``     ``sg13g2_sdfrbp_1``
``sg13g2_dfrbp_2``     ``sg13g2_sdfrbp_2``
=====================  =====================

Any other sequential cell stops the flow. ``SCE`` of every flop goes to
``scan_en``, and the clock gates already take it from the RTL.

Chains are stitched after global placement, by location. A clock's flops are
split by x into as many equal regions as it has chains. Each chain climbs the
west half of its region and comes down the east half, in bands of two rows
walked alternately east and west, so it starts and ends near the south edge.
A synchronizer's first stage always shifts straight into its second, so it
feeds nothing but the second stage and no chain ends on it. Port buffers are
added after stitching, so the scan outputs get theirs.

==========  =======  =========================================  ============
level       chains   route                                      flops each
==========  =======  =========================================  ============
tile        4 (clk)  ``scan_in[k]`` to ``scan_out[k]``          1,029
top, clk    4        ``scan_in[k]``, through ``u_tile0`` to     727 in the
                     ``u_tile3`` (linked in the RTL), then the  top's own
                     top's own segment to ``scan_out[k]``       segment
top, pclk   1        ``scan_in[4]`` to ``scan_out[4]``          74
==========  =======  =========================================  ============

The scan data pins' setup and hold checks hold in every mode in the Liberty,
so the chains are timed in the functional mode too, and hold repair after the
tree will cover them.

Flow
----

Synthesis runs in ORFS (``flow/<level>/config.mk``: two corners, the area
script, flop names kept). In the tile unpacked arrays are left as registers;
the top maps its reset-less arrays to flops right after reading
(``flow/nlm_top/memories.tcl``), so that each flop carries its element's
name, which the sign-off comparison with the RTL pairs by. The rest are the
project's own OpenROAD stages, each a plain script that reads the previous
database and writes ``build/<level>/<n>_<stage>.odb``.

=====  =================  ===================================================
 n     stage              what it does
=====  =================  ===================================================
1      synth              ORFS synthesis, netlist in ``1_synth.v``
2      floorplan          die and core from the area, rows, tracks at 0.48 um
                          (x) and 0.42 um (y) on Metal1 to Metal5, ties
3      pins               pin places in the orders above
4      macros             tiles and memories, row cuts (top only)
5      scan               scan flops
6      power              power grid
7      global_place       placement, chains, port buffers, electrical repair
8      detail_place       setup repair, legal placement, the stage's checks
9      cts                clock tree, SDC read again, setup and hold repair,
                          port hold cells
10     global_route       global route, repair on its parasitics, antenna
                          diodes
11     detail_route       fill cells, detailed route, one antenna round
12     eco                extraction, then on its parasitics: clock trims
                          (top), slew and capacitance, setup at slow, hold
                          at fast, port hold cells, memory input buffers
                          (top); new guides for the changed nets, a new
                          detailed route of the whole block, antenna
                          rounds; twice at the top
13     final              database, DEF, netlist and GDS, setup at slow and
                          hold at fast on extracted parasitics
14     views              tile only: abstract LEF and one Liberty a corner,
                          from the routed tile
=====  =================  ===================================================

Placement aims at a density of 0.6 at the top. At 0.75 the strip's middle
was 80 to 86% full in 100 um bins after placement, while its east end
stayed empty, and every later repair had to legalize its cells where there
was no room: the legalizer moved repair cells and flops up to 365 um from
where repair had timed them, so that global route's repair read +0.10 ns
and its result -1.03 ns, on a ``sg13g2_buf_1`` that drove 0.68 pF from
850 um away (record 017). At 0.6 the logic spreads into the east end, no
legalization after the tree moves a cell more than 26 um, and global route
reads +0.112 ns (record 018).

``flow/run.sh`` runs a level's stages in order and skips a stage whose inputs
(the previous stage's stamp, its scripts, settings and SDC) hash to the stamp
of its last run. Every tool runs on 4 threads, except the detailed router,
which runs on 8, so a run from a clean build repeats to the bit. The detail
placement stage stops on an unconstrained endpoint, on a placement that
``check_placement`` rejects and on a supply pin that is not on its net, and
the macro stage on a macro outside the core, off the grid or overlapping
another. Every stage from the tree on stops on the same checks.

Global route derates the layers to keep Metal2 free for pin access: 0.65 on
Metal2, 0.5 on Metal3 at the top (0.15 in the tile, which has no Metal5 for
signals) and 0.15 above. Without ``-allow_congestion`` the router stops on
any overflow it cannot remove. The detailed route stage starts only from a
global route with no overflow and a setup slack above -0.15 ns, and first
places plain fill cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``). Decap cells
would break M1.b. The GDS is streamed by KLayout with the kit's layer map,
which puts pins on datatype 2 and their labels on 25.

The ECO stage repairs on the kit's extraction with the via resistances and
the corner scales of sign-off (capacitance times 1.12 at slow and 0.88 at
fast), written as SPEF and read back for each corner, so the repair sees the
wires that sign-off will. A new route on the routed wires failed its own
connectivity check on some 2,500 untouched nets of the tile, whose wires end
at pin access points that the new run does not choose, and read back its
joins to the ports as diagonal wires, so the stage removes every signal wire
and routes the block again. Global route follows the stage's changes
incrementally, so that only the nets that the trims and the repair touch get
new guides and all others keep those of the extracted route. A whole new
global route took the long nets elsewhere than the route that the repair was
timed on (the tile lost 0.117 ns of setup that way, record 018). Its margins are
10% on slew and capacitance and 0.05 ns on setup and hold. Nets that the
trims and the repair add or change have no extracted wire, so the stage
estimates every net from placement first and reads the extraction over the
estimates again: only new and changed nets keep an estimate. Without that,
repair took the new nets as bare pins and left, in the top of record 017, a
``sg13g2_buf_1`` driving 0.24 pF of routed wire with a 1.5 ns slew, timed at
+0.05 ns and extracted at -1.06 ns.

Each new route still moves some repaired paths: on the trial top of record
018 a repair to +0.05 ns came out between -0.11 and +0.05 ns. The top
therefore repairs to 0.1 ns of setup and 20% of slew and capacitance, and
takes a second round on the first round's extraction, which changes far
fewer nets. A memory input whose slew is over 0.45 ns after repair (its
limit is 0.595 ns) gets a buffer of its own at the pin, since the route's
last stretch along the memory's pin row came out up to 0.09 ns over what
repair had estimated.

The tile's abstract is written from the routed database, with its
obstructions widened to the whole tile on every layer it uses. Each corner's
Liberty view is written in an OpenROAD session of its own with extracted
parasitics, since with several corners loaded the fast view would get the
slow corner's clock-to-output and hide hold misses at the top.

``write_timing_model`` gives the setup and hold arcs as single values, timed
at the session's input slew and without the SDC's 5% derates, and the top's
derates reach only the view's delay arcs. The views are therefore written
in ``flow/tile_view.tcl`` as follows:

* every data input is timed at 0.25 ns of slew in the slow and typical views
  and at zero slew in the fast view, and the clock pin at the slew that the
  top's tile clock buffers deliver (0.066, 0.045 and 0.028 ns),
* every data input carries ``max_transition : 0.25`` in every view, so that
  the top's repair and sign-off's electrical check hold the top to the slew
  at which the slow view was timed,
* each setup and hold arc is replaced by the value of the derated tile,
  from the input's slack with an input delay of zero, no uncertainty and the
  outputs left out (setup is the period less the slack, hold the slack
  negated). Without derates these values equal ``write_timing_model``'s to
  0.01 ps.

=========================  =================================================
make target                what it runs
=========================  =================================================
``tile``                   the tile through detailed placement
``tile-final``             the tile through routing and its GDS
``tile-views``             the routed tile's abstract and timing views
``top``                    the top through detailed placement
``top-final``              the top through routing and its GDS
``pictures``               the layout pictures in ``runs/``
``handoff``                the hand-off views in ``build/handoff/`` from
                           the final databases, and their checks
``spares``                 the spare cells on the routed top
                           (``spares/run.sh``)
``signoff``                both levels and the spares from a clean build,
                           the sign-off command and the project's own
                           checks
``check-floorplan``        ``scripts/check_floorplan.tcl`` on both levels
``test-check-floorplan``   three bad copies of the placed tile, each of
                           which the check must reject
``ci-flow``                the tile from a clean build, its check and the
                           bad-input test (about 2 minutes)
=========================  =================================================

Functional ECO
--------------

Release 1.2 added ``FORMAT_ERROR`` as a functional ECO on release 1.1's routed
top. From release 1.4 the change is part of ``rtl/``, ``tb/`` and
``constraints/``, and the top is laid out from them, so ``eco/`` is no longer
part of the build. Its scripts and patches run at commit 0c688d2, where
``rtl/`` still held release 1.1, and they show how a functional change is
made on a routed top. ``eco/run.sh`` takes four steps, each rerun only when
the hash of its inputs changes:

#. ``source`` copies the RTL, the testbench and the constraints into
   ``build/nlm_top_eco/source`` and applies the patches in ``eco/``.
#. ``synth`` synthesizes the patched copy with release 1.1's settings.
#. ``eco`` applies the change to ``build/nlm_top/13_final.odb`` with
   ``eco/eco.tcl``.
#. ``final`` writes the DEF, netlist and GDS, and times the result on its own
   extraction.

No tool computes a functional patch, so ``eco/patch_cones.py`` compares the
two synthesized netlists by register name. It takes every new register, and
the fan-in cones of the new registers and of the two registers whose logic
changes (``u_apb_regs.error_q`` and ``apb_prdata[3]``), back to released
registers, ports and reset nets. Synthesis buffers are left out, and
``s_axis_tready`` is joined where the database drives its port buffer rather
than copied. The patch is 8 registers and 80 gates. The three released
gates that fed only the two changed registers are removed.

``eco/eco.tcl`` then works on the database as follows:

- The stream inputs that the patch reads (``s_axis_tlast``, which release
  1.1 left unread, ``s_axis_tuser`` and ``s_axis_tvalid``) get an input
  buffer of their own beside the pin, so that the released input buffers
  keep their loads and their paths within the 3.4 ns budget keep their
  slack. The APB inputs, with 10 ns to spare, join their released buffers.
- New registers start at the centre of their module's registers, and each
  gate at the mean of the pins that it joins. Only the new cells are
  legalized, with every released cell locked.
- Each reset pin joins the reset net of the nearest released register on
  the same reset, so no reset buffer tree is copied.
- Each new register hangs on the nearest leaf of its clock's register trees
  that has fewer than 8 sinks. Leaves whose registers are within 0.1 ns of
  the setup limit are left alone, which keeps the new sinks off the leaf of
  ``u_stream_in.rows_in``.
- The four new registers of each clock shift as one segment, the
  synchronizer's first stage straight into its second, spliced ahead of the
  nearest scan flop of that clock. Chain 1 grows to 4,854 flops and chain 4
  to 103.
- Only the nets whose pins changed or moved lose their wires, and the
  global and detailed routers route those among the kept wires. The
  incremental route worked here, so the full reroute of the flow's own ECO
  stage was not needed.
- One repair round runs on the ECO's own extraction: slew and capacitance,
  setup to the flow's 0.1 ns margin and hold. The new wires added coupling
  beside the released worst path, from ``u_stream_in.rows_in[4]`` to
  ``A_ADDR[4]`` of ``u_line1.g_memory[0]``, and took its slack from +0.009 to
  -0.030 ns on the first route. The round resized two gates on that path and
  buffered the new nets, and the changed nets were routed again.
- Up to three antenna rounds follow, since the router's repair takes one
  iteration on a detailed route.

The figures against release 1.1, which sign-off's ``[frozen]`` check and
goals of ``signoff/nlm_top_eco.toml`` also judge, are in the run record of
release 1.2.

Spare cells
-----------

The top carries spare cells in its base layers, so that a later logic fix
can be made by rewiring metal only. ``spares/spares.tcl`` adds them after
routing, as an ECO on the top's routed database, ``build/nlm_top/13_final.odb``,
which stays as the flow left it. The top with spares
(``build/nlm_top_spares/final``) is the base for later metal-only changes. No
cell of the routed top moves, and the logic and the registers are its own.

The tile has no spares. It fills 57.89% of its core against a ceiling of
58%, so spares there would need a larger tile outline and a new tile
hand-off (LEF, Liberty and four instances in the top). This stays open.

Mix
~~~

A cluster holds the functions that the top's own logic uses most, at drive 1
or 2. The counts are those of release 1.2's final netlist, buffers and ties
left out:

===============  =======  =============  ==================================
function         cells    spare cell     in a cluster
===============  =======  =============  ==================================
scan flop        3,041    sdfrbpq_1      2
NAND2            2,162    nand2_1        2
inverter         1,734    inv_1          2
O21AI            1,569    o21ai_1        1
NOR2             1,274    nor2_1         2
A21OI            1,269    a21oi_1        1
NAND3            573      --             --
XNOR2            519      xnor2_1        1
A22OI            414      --             --
XOR2             193      --             --
MUX2             141      mux2_1         1
buffer           --       buf_2          1
===============  =======  =============  ==================================

XNOR2 takes the place of XOR2, which the top uses a third as often (an
inverter on either side makes one from the other). NAND3 and A22OI can be
built from the NAND2s and the A21OI. The 13 spares tie 30 input pins low
(data, select, scan-in, scan-enable and clock pins) and 2 high (the flops'
``RESET_B``), so with at most 8 pins a tie cell (the kit's fanout limit) a
cluster has four ``tielo`` and one ``tiehi``: 18 cells and 263 um2.

Placement
~~~~~~~~~

Every register of the top's logic must have a cluster within 150 um of it,
counted as the Manhattan distance from the register's centre to the mean of
the cluster's cell centres. The script chooses the clusters by query from
the placement:

#. With the fill taken out, the gaps between released cells in each row are
   the free sites. Rows are cut under the macros' halos and in the
   channels, so no spare can land there.
#. A site is tried every 24 um along every second row. Each cell of the
   cluster, widest first, takes the free place nearest to the site within
   70 um, outside a band of 20 um over each memory's pin edge. A site counts
   only where the whole cluster fits. The limit is wide because gaps as wide
   as a scan flop (16.8 um) are rare where the feeders sit, at about 80%
   local utilization over the line buffers.
#. The registers that each site's cluster reaches are counted, and a greedy
   cover takes the site that reaches the most registers still uncovered,
   until all 3,041 are covered. A site whose registers the others all reach
   is then dropped.
#. A cluster may serve at most 200 registers (one spare flop for every 100);
   the busiest one over that would be split. On the top of release 1.4 none
   was.
#. Clusters are numbered ``c01`` to ``c40`` from west to east, and each is
   fitted for good on the gaps that the clusters before it left. Where those
   took its room, it moves to the nearest candidate site at which it still
   fits, and the reach is checked again on the placed clusters. On the top
   of release 1.4, ``c15`` moved 24 um.

The cover needs 40 clusters for the top's 3,048 registers, against the
plan's estimate of about 24: along the strip a Manhattan reach of 150 um
spans only about 140 um of it, and the margins and the east end need their
own. The 40 clusters hold 520 spares and 200 tie cells, 720 cells and
10,524 um2, which is 4.7% of the top's 15,475 synthesized cells. The nearest
cluster of the worst-placed register lies 149.7 um away, and the farthest
spare 67.7 um from its cluster's centre. ``runs/nlm_top_spares.png`` shows the
map, and the spare list gives every cell's place.

Ties and route
~~~~~~~~~~~~~~

Each input pin goes to the nearest tie cell of its own cluster with room,
never to a rail and never to a released net. The outputs stay open. A spare
flop's clock pin is tied low, so no spare loads the clock tree, and spares
are on no scan chain and in no timing path.

Only the tie nets are new, and only they are routed. Each gets guides on
Metal1 to Metal3 over the box of its pins' cells grown by 2 um, and the
detailed router routes them among the kept wires. The plan asked for Metal1
and Metal2 alone, but Metal1 is the cells' own layer and Metal2 runs
upright, so each sideways hop takes Metal3, and the router cannot be held
to fewer layers on a routed database (it stops with DRT-0415 on every
released net). The router still moved the wires of 447 nets near the ties,
and took 26 of the 200 tie nets above Metal3 or out of their box (record
026; 19 of 185 on release 1.3's top). Routing the ties
in a scratch session read from the DEF, with every released net made
special so that its wires are held, and splicing the tie wiring back into
the DEF, may keep them on two layers and leave released wires alone. It has
not been tried.

The fill is placed again before the route, and the database, netlist, DEF,
SPEF and GDS are written to ``build/nlm_top_spares``, with the spare list
(``spares.txt``: instance, cell, lower-left corner in um, cluster). The
plan allows one repair round of at most 10 cells, counted apart from the
spares, should the new wires cost a released path its slack. The script has
none, since none was needed: on OpenROAD's own extraction setup goes from
+0.025 to +0.015 ns and hold from +0.066 to +0.063 ns (record 027).

Using a spare
~~~~~~~~~~~~~

A metal-only change starts from ``build/nlm_top_spares/final.odb``, keeps
every cell and the fill in place, and changes only connections. Its own
sign-off configuration keeps ``base_layers`` in its ``[frozen]`` table
against the top with spares. For a gate:

#. Take the nearest spare of the function from the spare list.
#. In OpenROAD, ``read_db``, then ``global_route -start_incremental``.
#. Take each used input off its tie net (``$iterm disconnect``) and connect
   it and the output to the change's nets (``$iterm connect``).
#. ``odb::dbWire_destroy`` the wire of every net whose pins changed,
   ``global_route -end_incremental``, then ``detailed_route``.
#. Extract, time both modes at both corners, and write the views as the
   ECO's ``final.tcl`` does.

A spare flop also joins the clock tree and a scan chain. Its ``CLK`` goes
to the nearest leaf net of its region's register tree that has fewer than
8 sinks, and its ``RESET_B`` to the reset net of a nearby register on the
same reset. It is spliced into the chain ahead of a nearby scan flop of the
same clock (its ``SCD`` takes that flop's ``SCD`` net, its ``Q`` drives that
flop's ``SCD``, and its ``SCE`` takes that flop's ``SCE`` net). A used spare
is renamed to a logic name and taken off the spare list, since our scan
checks leave out ``spare_c*`` and compare their count with the list.

These sequences are how release 1.2's ECO script made its changes, but
no metal-only change has been run on the top with spares yet. Note that
the router may move released wires beside the changed nets, and the clock
trunks too, as it did for the tie nets, so such a change gets the same
rerouted-net goal in its sign-off as release 1.3 had.

Results
-------

The run table and records in ``runs/`` hold every run's figures; this
section keeps only what the flow's design rests on. At the first sizes
(factor 1.2), the placed tile was 62% full with +0.24 ns of setup, and the
top missed setup only on ``s_axis_tuser`` to ``s_axis_tready`` (-0.25 ns),
which the RTL then ended with a ``TREADY`` from flops (record 006).

The routed tile at the factor of 1.42 signed off but for one antenna net and
one output hold miss of 0.033 ns (record 010). The routed top on it missed
setup by 0.892 ns at the slow corner, on long control nets along the strip,
and its register clocks spread over 1.07 ns once extracted (record 013):
the estimates that the tree stage balances on do not hold for the strip's
long clock branches.

With the ECO stage the tile signed off (record 014). The top of record 017
still missed setup by 1.056 ns, memory-input slew and capacitance, and the
clock-pin slew of the block tags' gated trees. Record 018 traced each to a
cause in the flow: no room for repair in the strip, an ECO that timed new
nets as bare pins and then routed the block globally again, the tree
builder's leaves on long, flat boxes, and a memory clock 2.1 ns early. With
the fixes above, the release run of record 019 signs off both levels from a
clean build: the tile with +0.076 ns of setup and +0.047 ns of hold, 57.89%
full, and the top with +0.194 ns and +0.050 ns, skew 0.509 ns and insertion
3.924 ns across the hierarchy at slow. In release 1.1 (record 020) the top
also buffers every net that drove a tile input above the views' 0.25 ns and
carries the memory-input diodes, and signs off with +0.009 ns of setup and
+0.052 ns of hold, skew 0.557 ns and insertion 3.798 ns. Release 1.2's ECO
top (record 021) signs off with +0.079 ns of setup and +0.055 ns of hold,
with the same skew and insertion. Release 1.4's top, laid out anew from the
repaired RTL (record 027), signs off with its spares at +0.015 ns of setup
and +0.063 ns of hold, with skew 0.373 ns and insertion 3.913 ns across the
hierarchy at slow.

Repair sometimes strings dozens of ``rebuffer`` cells in a row on one path
(33 in a row, 3.8 ns, on the normalizer's divider in one run). The detail
placement stage removes such chains and repairs those paths again without new
buffers, which took that run from -0.66 ns to the figures above. Hold is not
repaired before the tree.
