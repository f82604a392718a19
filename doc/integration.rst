NLM filter integration notes
============================

``nlm_top`` is a hard block of 4038.72 by 1270.08 um in IHP SG13G2. Four copies
of the hardened tile ``nlm_tile`` (969.60 by 975.24 um) stand in a row along
its north edge and seven ``RM_IHPSG13_1P_256x32_c2_bm_bist`` memories along its
south edge, with the top's own logic in the strip between them. It has one
supply pair (``VDD`` at 1.2 V and ``VSS``) and two asynchronous clocks. The
streams leave through the south edge, and the APB, clocks, resets and test
pins through the west edge. Ports and registers are in *NLM filter
interface*, and the reasons behind the floorplan, grid and clock tree in *NLM
filter physical design*.

Status
------

The top handed off is the top with spares, ``build/nlm_top_spares/final``:
the routed top with 40 clusters of spare cells in its base layers,
which change nothing in its logic, registers, ports, pins or placement.
``make handoff`` writes its views into ``build/handoff/nlm_top/`` with the
spare list ``nlm_top.spares.txt`` (one line a cell: instance, cell,
lower-left corner in um, cluster). Spares are described in *NLM filter
physical design*, section Spare cells, with the way a metal-only change uses
them. In the run of record 027, one ``make signoff`` from a clean clone of
commit 7580ed6, the sign-off command gave ``SIGNOFF PASS`` for
``nlm_tile``, signed off with its own testbench, and for ``nlm_top_spares``,
and our own checks passed on the top with spares. The figures below are
from that run.

Release 1.4 changes the block's timing at frame ends and nothing at its ports
or registers: frames of one size back to back keep the period of
``18 * W/2 * H/2`` cycles a frame from ``W = 24`` (record 025). The top is a new
layout, so every cell's place, the clock tree, the spare
clusters and the figures below differ from release 1.3's. Ports, pins,
outline, supply grid and the tile are as before.

Items outside the command's verdict stay open in ``signoff/pending``: the
surviving mutants of the top, each argued unobservable at the ports, and the
throughput at ``W = 8`` and ``16``.

Hold buffers take 0.96% of the tile's cell area and 1.95% of the top's. The
top's own logic fills 48.31% of its free rows with the spares and 47.06%
without them, against a target of 52%, the
three channels are 9.6 um wide with all 684 pin pairs on one track, and
TopMetal2 spacing passes. The clock-path slew check does not apply, since
the SDC sets no ``-clock_path`` limit.

Outline and pins
----------------

The block routes signals on Metal1 to Metal5 and its grid on TopMetal1 and
TopMetal2 over the whole core. No chip-level wire over the block has been
checked. Signal pins are on two edges, with shapes of 0.2 by 0.8 um:

=====  ======  =============================================  ====================
edge   layer   pins                                           span (um)
=====  ======  =============================================  ====================
south  Metal2  both streams, 136 pins, 2.40 um apart          x 143.04 to 3769.44
west   Metal3  scan, test, resets, clocks, APB, 93 pins,      y 17.64 to 210.84
               2.10 um apart
=====  ======  =============================================  ====================

The north and east edges carry only the supply straps. The input stream lies
west of the memory row and the output stream east of it, from west to east:

=====  =================================  =================================
 #     input, x from 143.04 um            output, x from 3608.64 um
=====  =================================  =================================
0-63   ``s_axis_tdata[0]`` to ``[63]``    ``m_axis_tdata[0]`` to ``[63]``
64     ``s_axis_tvalid``                  ``m_axis_tvalid``
65     ``s_axis_tready``                  ``m_axis_tready``
66     ``s_axis_tlast``                   ``m_axis_tlast``
67     ``s_axis_tuser``                   ``m_axis_tuser``
=====  =================================  =================================

The west edge runs from the south up: ``scan_in[0]`` to ``[4]``,
``scan_out[0]`` to ``[4]``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``
(y = 44.94 um), ``presetn``, ``pclk`` (y = 49.14 um), ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
``apb_prdata``, ``apb_pready`` and ``apb_pslverr``. Positions are those of the
routed top of record 027, the same as in every release before.

Supply grid
-----------

=====  =========  ==========  =======  =======  ========  =========================
level  layer      direction   width    spacing  pitch     use
=====  =========  ==========  =======  =======  ========  =========================
top    TopMetal2  horizontal  4.0 um   5.0 um   75.6 um   the block's supply pins
top    TopMetal1  vertical    3.0 um   3.0 um   75.6 um   over the core, first pair
                                                          at x = 45.6 um
top    Metal5     horizontal  2.0 um   2.0 um   30 um     across each memory
top    Metal1     rails       0.44 um  --       --        standard-cell rows
tile   Metal5     horizontal  3.0 um   3.0 um   30.24 um  the tile's supply pins
tile   Metal4     vertical    1.6 um   2.0 um   37.44 um  inside the tile
=====  =========  ==========  =======  =======  ========  =========================

The block's pins are its 17 ``VSS`` and 17 ``VDD`` TopMetal2 straps. Each one
runs the whole width of the die, from x = 0 to 4038.72 um, with a pin shape
over its full length and one at each edge. In block coordinates:

=======  =================================  ======
net      strap bottom edge, k = 0 to 16     width
=======  =================================  ======
``VSS``  y = 19.16 + 75.6 k um              4.0 um
``VDD``  y = 28.16 + 75.6 k um              4.0 um
=======  =================================  ======

The chip's grid must land on these straps. TopMetal2 is the kit's top metal,
so the chip's TopMetal2 straps should continue them at these heights and join
them at both the west and the east edge. The top's IR analysis holds every
strap at the supply over its whole length, so the drop along a strap from the
chip's feed points is not in its figure. Where a chip strap wider than 5 um
runs beside one of the block's straps for more than 50 um, it must keep 5 um
from it (the kit's rule TM2.bR, which the sign-off deck does not run). Inside
the block, TopVia1 joins the TopMetal1 straps to the tiles' Metal5 pins, and
the memories' ``VDD!`` and ``VDDARRAY!`` both go to ``VDD``.

Clocks
------

The block's port budgets count from the mean clock arrival at its own
registers. The chip's clock should reach its interface registers at about the
same insertion delay, or the difference must come out of the budgets.

=========  ========  ========  ===============================  =============  ==========
clock      func      shift     mean arrival at the top's        port register  run
           period    period    registers, slow / typ / fast     off the mean
=========  ========  ========  ===============================  =============  ==========
``clk``    7.518 ns  40 ns     3.625 / 2.318 / 1.592 ns         0.148 ns       record 027
``pclk``   20 ns     40 ns     0.799 / 0.509 / 0.346 ns         0.020 ns       record 027
=========  ========  ========  ===============================  =============  ==========

The port register column gives the one furthest from the mean at slow, with
limits of 0.5 ns for ``clk`` and 0.6 ns for ``pclk``. Across the hierarchy,
our flat clock check on the top with spares of record 027 measured ``clk`` from the
port to each register, with the port's driving cell and the late derate. The
figures are the same in ``func`` and ``shift``:

======  =================  =================  =================  =========  ==========
corner  top's registers    tiles' registers   memories           insertion  skew
======  =================  =================  =================  =========  ==========
slow    3.618 to 3.913 ns  3.540 to 3.903 ns  2.638 to 3.088 ns  3.913 ns   0.373 ns
fast    1.574 to 1.765 ns  1.572 to 1.731 ns  1.161 to 1.402 ns  1.765 ns   0.193 ns
======  =================  =================  =================  =========  ==========

The limits are 4.6 ns of insertion and 0.6 ns of skew. The memories are
clocked early on purpose, about 0.9 ns ahead at slow on a branch of their
own, so they count in the insertion delay but not in the skew. The top lays out its own ``clk`` trunk,
with matched branches to a tap below each tile's clock pin and trim buffers
that bring the strip's regions level with the tiles' registers (*NLM filter
physical design*, section Clocks).

Inside a tile, from its ``clk`` pin, the registers' mean arrival is 1.532 /
0.976 / 0.666 ns at slow / typ / fast, and their arrivals spread over
0.265 ns at most (records 019 to 027, the same tile). The tile's Liberty
views of record 027, timed with the slew of the top's tile clock buffers at
``clk``, carry these clock tree paths on ``clk`` (rise / fall):

======  ===================  ===================
corner  min                  max
======  ===================  ===================
slow    1.179 / 1.246 ns     1.444 / 1.457 ns
fast    0.540 / 0.567 ns     0.650 / 0.654 ns
======  ===================  ===================

Resets and start-up
-------------------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. The tiles take ``rst_n`` from the
top's synchronizer and synchronize it again, so all four leave reset in the
same cycle. The SDC bounds each reset's path to its synchronizer by one period
of its own clock and checks no hold on it.

=============  ========  =================  =========================================
reset          clock     minimum low        clears
=============  ========  =================  =========================================
``rst_n``      ``clk``   4 ``clk`` cycles   the compute domain, dropping frames in
                                            flight
``presetn``    ``pclk``  4 ``pclk`` cycles  the APB registers and ``COMMITTED``
=============  ========  =================  =========================================

A start from power-up goes as follows:

#. Run both clocks with ``scan_en`` and ``test_mode`` at 0, and hold
   ``rst_n`` and ``presetn`` low for at least their minimum length.
#. Release both resets, in either order. After ``rst_n`` the compute domain
   asks for a copy of the committed set and keeps ``s_axis_tready`` low.
#. Write ``FRAME`` and ``FILTER`` (their reset values give a 256 by 256 frame
   with both shifts at 4 and both passes on), then write 1 to ``COMMIT``. A
   commit returns ``apb_pslverr`` and has no effect while ``BUSY`` is 1 or
   when the frame is not legal.
#. Wait for ``LOADED`` in ``STATUS``. The input then accepts the first frame,
   which starts with its ``tuser`` beat.

``pclk`` must stay below 66 MHz, because the configuration transfer relies on
two ``pclk`` periods being longer than four ``clk`` periods. The memories keep
their contents through a reset.

Test mode and scan
------------------

=====  ===========  =============  ========  ========  ===========================
mode   ``scan_en``  ``test_mode``  ``clk``   ``pclk``  use
=====  ===========  =============  ========  ========  ===========================
func   0            0              7.518 ns  20 ns     normal operation
shift  1            1              40 ns     40 ns     scan shift, with both resets
                                                       held high by the tester
=====  ===========  =============  ========  ========  ===========================

``scan_en`` drives the scan enable of every flop and the test enable of every
clock gate. ``test_mode`` makes each reset synchronizer pass its raw reset
straight through, so that shifting never resets a register. These are the only
two timed combinations, and a capture cycle has no SDC of its own. The
memories' BIST ports are tied to 0 inside the block.

Every flop of the logic is on a chain. The top's spare flops are on none: their scan enable, scan input, data and clock pins are tied low
and their reset high, and a metal-only change that uses one puts it on a
chain (*NLM filter physical design*, section Spare cells). Chain ``k`` of 0 to 3 runs on ``clk`` through chain
``k`` of each tile from ``u_tile0`` to ``u_tile3`` (1,029 or 1,030 flops in
each) and ends with a segment of the top's own flops.

=====  ========  ==================================================  ======
chain  clock     route                                               flops
=====  ========  ==================================================  ======
0      ``clk``   ``scan_in[0]``, four tiles, top, ``scan_out[0]``    4,852
1      ``clk``   ``scan_in[1]``, four tiles, top, ``scan_out[1]``    4,852
2      ``clk``   ``scan_in[2]``, four tiles, top, ``scan_out[2]``    4,852
3      ``clk``   ``scan_in[3]``, four tiles, top, ``scan_out[3]``    4,857
4      ``pclk``  ``scan_in[4]``, top, ``scan_out[4]``                103
=====  ========  ==================================================  ======

Our scan shift check on the top with spares of record 027 passed on all five
chains, with the 80 spare flops off them as the spare list gives.

Port budgets
------------

The top's SDC sets these delays from the mean arrival of each port's clock, in
both modes, with an ``sg13g2_buf_4`` driving every input and 10 fF on every
output. Clock uncertainty is 0.25 ns for setup and 0.05 ns for hold, with 5%
derates on cells and nets.

==============================  ========  ===============  ================
ports                           clock     input max, min   output max, min
==============================  ========  ===============  ================
``s_axis_*``, ``m_axis_*``      ``clk``   3.4 ns, 0        3.0 ns, 0
``apb_*``                       ``pclk``  10.0 ns, 0       10.0 ns, 0
``scan_en``, ``test_mode``      ``clk``   2.0 ns, 0        --
==============================  ========  ===============  ================

The scan ports take a quarter of their chain's clock period each way. The APB
request inputs have two ``pclk`` cycles to ``apb_prdata`` and
``apb_pslverr``, since the requester holds them through the access phase. The
SDC finds the mean arrival with ``at_mean_arrival`` from the sign-off
command's ``sdc.tcl``, so a chip flow without that command needs the same
procedure or the figures of the Clocks section.

Timing views
------------

``make handoff`` writes these views into ``build/handoff/``, all from the
routed and extracted databases of record 027, the top's from the top with
spares:

=========  ==================================================  =============
level      view                                                corner, mode
=========  ==================================================  =============
nlm_tile   abstract LEF, obstructed over the whole tile        --
nlm_tile   Liberty ``nlm_tile_CORNER.lib``, with the clock     slow, fast in
           insertion delay of ``clk``                          ``func``
nlm_tile   Liberty ``nlm_tile_CORNER_shift.lib``               slow, fast in
                                                               ``shift``
nlm_tile   GDS and netlist                                     --
nlm_tile   SPEF                                                slow, fast
nlm_tile   SDC                                                 func, shift
nlm_top    GDS with the tiles and memories merged, netlist     --
nlm_top    SPEF                                                slow, fast
nlm_top    SDC                                                 func, shift
=========  ==================================================  =============

There is no abstract or Liberty view of ``nlm_top`` itself. The corners are:

======  ===================  ==============  ============================
corner  standard cells       RC              memory view
======  ===================  ==============  ============================
slow    ``slow_1p08V_125C``  nominal x 1.12  slow
typ     ``typ_1p20V_25C``    nominal         typical, for power only
fast    ``fast_1p32V_m40C``  nominal x 0.88  ``fast_1p32V_m55C``
======  ===================  ==============  ============================

The kit's extraction rules are nominal only, and sign-off scales their
capacitance for the slow and fast corners as shown. Every figure timed at
those corners is therefore an estimate of the RC corner. The kit has no fast
view of the memory at -40 C, so its -55 C view stands in.

The tile's Liberty views are meant to be used as they are, with the same
derates and uncertainty that the top's SDC applies. Three properties matter
to a chip flow:

* Every data input carries ``max_transition : 0.25`` (ns) in every view.
  The slow view is timed at that input slew, so its arcs hold only while the
  driver in the chip meets the bound. The top meets it at every tile pin, and
  sign-off's electrical check holds it there.
* The setup and hold arcs already hold the 5% derates inside the tile (data
  late and clock early for setup, the other way for hold), so no derate may
  be put on check arcs (``-cell_check``). Delay arcs take the chip's own
  ``-cell_delay`` derate, as the top's SDC gives it.
* ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` give the
  tile's insertion delay to a clock tree builder. A timer does not add them:
  the check and clock-to-output arcs start at the ``clk`` pin and hold the
  insertion.

In the shift view the recovery arc of ``rst_n`` is timed with an ideal clock,
because the top passes ``rst_n`` from its port to the tiles through the
reset bypass and times it with ``set_max_delay -ignore_clock_latency``. Used
any other way that arc is pessimistic by the tile's insertion delay.

The same command checks the views, on the top with spares (record 027). The tile's
LEF pins match its GDS (472 pins, 662 rectangles, signal pins on the
tracks). The top, timed with
the tile's Liberty views of each corner and mode, is compared with flat timing
on the tile's netlist and SPEF under every instance, at all 1,680 tile pins
(setup at slow, hold at fast). The limit is 0.05 ns of optimism at any pin.
The views are pessimistic at nearly every pin, by up to 0.315 ns at slow
setup (on the return bus, which the top drives at about 0.1 ns, well inside
the 0.25 ns at which the view is timed), and optimistic by 0.015 ns at most:

======  ======  =====  ========================  ===========================
mode    corner  check  Liberty less flat (ns)    worst pin slack, Liberty /
                                                 flat (ns)
======  ======  =====  ========================  ===========================
func    slow    setup  -0.315 to -0.014          2.058 / 2.308
func    fast    hold   -0.052 to +0.015          0.169 / 0.185
shift   slow    setup  -0.315 to -0.014          27.886 / 27.926
shift   fast    hold   -0.052 to +0.015          0.169 / 0.185
======  ======  =====  ========================  ===========================

In shift mode ``rst_n`` is left out of hold at both views, since the top's
SDC gives the port no hold check.

Figures
-------

Timing on extracted parasitics, worst slack in ns, all from the run of
record 027 (commit 7580ed6). The top column is the top with spares:

==================  ==========  ==========  ==========
figure              tile        top         flat
==================  ==========  ==========  ==========
setup, func, slow   +0.076      +0.015      +0.015
hold, func, fast    +0.047      +0.063      +0.060
setup, shift, slow  +0.119      +26.047     +26.047
hold, shift, fast   +0.048      +0.063      +0.060
==================  ==========  ==========  ==========

The top column times the tiles by their Liberty views, and the flat column by
their netlists. The worst paths are the top's own: from the period counter
(``u_scheduler.phase[1]``) to the ring write mask of ``u_overlap_average``
for setup, and a scan path in ``u_stream_out``'s output queue for hold. The
flat check counts port budgets from the same reference registers as
sign-off.

Power at the workload (the bench's ``workload`` test, 587.9 us in ``func``) is
an estimate, because it is taken at the typical corner only. The activity
comes from a run without cell delays, so glitch power is left out. Each tile
counts with the figure of the tile's own run.

==========================================  =========  ==========
part                                        power      run
==========================================  =========  ==========
four tiles, 47.32 mW each                   189.28 mW  record 027
seven memories                              5.51 mW    record 027
top's own cells (clock 13.64, registers     30.83 mW   record 027
12.53, logic 4.66 mW)
block                                       225.61 mW  record 027
==========================================  =========  ==========

The tile's figure comes from the tile bench's workload, which fills every
nine-cycle slot with a block. With the top's bench, which fills about 82% of
them, it was 44.33 mW (record 021).

Static IR drop is an estimate too, at 1.2 V with that typical power and with
ideal supplies at each level's pins. The top's analysis loads each tile with
its 47.32 mW, and the tile's analysis starts at the tile's pins, so we take
the sum of the two as the drop from the block's pins to a tile cell. The limit
is 1.5%.

=========================  ================  ================  ==========
level, fed at              ``VDD``           ``VSS``           run
=========================  ================  ================  ==========
tile, its Metal5 pins      0.062% (0.75 mV)  0.056% (0.67 mV)  record 027
top, its TopMetal2 straps  0.156% (1.87 mV)  0.134% (1.61 mV)  record 027
sum                        0.218% (2.62 mV)  0.190% (2.28 mV)
=========================  ================  ================  ==========

Not checked
-----------

Both levels sign off. Besides the open items of the Status section, these
are not checked or not yet measured:

* the drop along the block's TopMetal2 straps from the chip's feed points
* dynamic IR drop, electromigration limits, and power at the slow and fast
  corners
* timing of a capture cycle, and any test of the memories
* the typical corner, pulse width, slew and capacitance limits in the flat
  timing across the hierarchy
* metal density, which neither level's DRC run checks
* TM2.bR against the chip's own straps (our check passed on the block alone,
  record 027)
* antennas of nets that the chip adds to the block's pins
