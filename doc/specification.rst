NLM speckle filter specification
================================

The filter takes 8-bit ultrasound envelope images from an AXI4-Stream, removes
speckle with a blockwise non-local-means algorithm that uses the Pearson
distance, and streams the result out in raster order. It runs two passes over
every frame, the second on the output of the first. Four copies of one hardened
tile (``nlm_tile``, instances ``u_tile0`` to ``u_tile3`` from west to east)
compute block distances and weights. The top (``nlm_top``) holds the line
buffers, feeds the tiles, normalizes, averages overlapping blocks and drives the
output stream. Everything runs on the 133 MHz compute clock ``clk`` except the
APB register file on ``pclk``.

Ports, registers and what is seen at them are in *NLM filter interface*. The
review record is in *NLM filter design review*.

Algorithm
---------

A frame is ``W`` columns by ``H`` rows of unsigned 8-bit pixels. ``W`` is a
multiple of 8 from 8 to 256 and ``H`` is even from 8 to 4096. A pixel at
``(x, y)`` outside the frame reads as the nearest edge pixel, that is
``(clamp(x, 0, W-1), clamp(y, 0, H-1))``.

Block centres lie on the step-2 grid, at even ``cx`` from 0 to ``W-2`` and even
``cy`` from 0 to ``H-2``. A frame therefore has ``W/2`` blocks in each of
``H/2`` block rows, and block row ``j`` has ``cy = 2j``.

For each centre the reference block is the 3x3 block around it. The 24
candidates are the 3x3 blocks centred on the other positions of the 5x5 window
around it. Offsets are numbered in raster order, skipping the centre::

    j  = 0..23 over dy = -2..2 (outer), dx = -2..2 (inner), (dx, dy) != (0, 0)

A block's nine pixels are numbered ``p = 3*i + k`` with ``i`` the row
(``cy-1+i``) and ``k`` the column (``cx-1+k``). ``a_p`` is pixel ``p`` of the
reference block and ``b_jp`` pixel ``p`` of candidate ``j``, at
``(cx+dx-1+k, cy+dy-1+i)``, both clamped as above.

Reciprocal
    ``r(b) = floor((2046 + b') / (2 b'))`` with ``b' = max(b, 1)``. This is
    1023/b rounded half up, and a black pixel reads as 1. ``r`` fits 10 bits:
    ``r(0) = r(1) = 1023``, ``r(255) = 4``.

Term
    ``t_jp = ((a_p - b_jp)^2 * r(b_jp)) >> 10``. The largest term is
    ``(255^2 * 1023) >> 10 = 64961``, so a term fits 16 bits.

Distance
    ``d_j = sum over p of t_jp``, kept in 20 bits with saturation at
    ``2^20 - 1``. Nine terms reach at most ``9 * 64961 = 584649``, below
    ``2^20``, so the saturation can never act. The tile carries an assertion
    for it instead of saturation logic.

Weight
    ``w_j = E[min(63, d_j >> s)]`` where ``s`` (0 to 15) is the shift of the
    block's pass and ``E`` is the table below.

Restored block
    For each ``p``: ``N_p = sum_j w_j * b_jp + wmax * a_p`` and
    ``D = sum_j w_j + wmax``, where ``wmax`` is the largest of the 24 weights.
    The restored pixel is ``e_p = floor((2 N_p + D) / (2 D))``, which is
    ``N_p / D`` rounded half up. Every entry of ``E`` is at least 4, so ``D``
    is never below 100 and no zero divisor exists. A disabled pass uses
    ``e_p = a_p``.

Output pixel
    Each pixel is covered by one, two or four blocks: one block in each
    direction where its coordinate is even or is the last column or row, two
    where it is odd and inside the frame. The blocks at ``cx = 0`` and
    ``cy = 0`` also restore values at ``x = -1`` or ``y = -1``, which are
    dropped. With ``S`` the sum of the ``n``
    restored values, the output is ``(S + n/2) >> log2(n)``, the mean rounded
    half up. Each output pixel is thus a function of the frame alone.

Pass two runs the same filter with its own shift and enable on the output image
of pass one. A disabled pass gives its input unchanged, since every restored
value is then ``a_p`` and the mean of equal values is that value.

Weight table
~~~~~~~~~~~~

``E[k] = floor(1023 * 2^(-k/8) + 0.5)``, so the weight halves every 8 steps.

=====  ====================================================
k      E[k], E[k+1], ... E[k+7]
=====  ====================================================
0      1023, 938, 860, 789, 723, 663, 608, 558
8      512, 469, 430, 394, 362, 332, 304, 279
16     256, 235, 215, 197, 181, 166, 152, 139
24     128, 117, 108, 99, 90, 83, 76, 70
32     64, 59, 54, 49, 45, 41, 38, 35
40     32, 29, 27, 25, 23, 21, 19, 17
48     16, 15, 13, 12, 11, 10, 10, 9
56     8, 7, 7, 6, 6, 5, 5, 4
=====  ====================================================

Sum widths
~~~~~~~~~~

The sums over 24 candidates fit the 48-bit chain word exactly:
``24 * 1023 * 255 = 6,260,760 < 2^23`` for the weighted sum and
``24 * 1023 = 24,552 < 2^15`` for the weight sum. With the centre term added in
the top, ``N_p`` needs 23 bits (``25 * 1023 * 255 = 6,521,625``) and ``D`` needs
15 bits (at most 25,575).

Frames
------

Software stages the frame size, both shifts and both pass enables over APB and
writes the commit bit. The committed set moves to the compute domain in one
handshake and becomes the descriptor of the next frame that starts at the input
(the beat with ``s_axis_tuser``). Each frame carries its descriptor through
pass one, pass two and the output, so frames of different sizes and settings may
follow one another with no gap. Four descriptors can be live at once; between
frames the input holds ``s_axis_tready`` low until an entry is free.

Inside a frame the input is counted by its descriptor. A frame is exactly
``H * W / 8`` beats, and ``s_axis_tlast`` and ``s_axis_tuser`` on those beats
do not change the count or the pixels. Between frames, beats without ``tuser``
are accepted and dropped. From release 1.2 every beat of a frame is also
checked against the descriptor's row length: ``tlast`` must be 1 on exactly
the last beat of each row, and ``tuser`` on the first beat of the frame
alone. A beat that breaks this sets ``FORMAT_ERROR`` in ``STATUS``, so that
software can see a frame that comes out sheared. Release 1.1 makes no such
check. The rules, the handshake that carries the event to the ``pclk``
domain and its timing are in *NLM filter interface*, section Format error
report.
The output marks the first beat of each frame with ``m_axis_tuser`` and the
last beat of each row with ``m_axis_tlast``.

Schedule and throughput
-----------------------

Time is divided into block slots of 9 ``clk`` cycles, which alternate between
pass one and pass two. A pass thus gets one block every 18 cycles, and each
block finishes four output pixels on average, so a pixel leaves every 4.5
cycles: 29.56 Mpixel/s at 133 MHz. The scheduler issues a block only when all
rows that it reads are in the line buffer of its pass and the results of every
block in flight have room, and otherwise leaves the slot idle. From ``W = 24``
no slot is idle in steady state, at row ends, block-row changes and the ends of
frames of one size that follow each other without a gap included. The tiles never stall, so output backpressure is handled by
credits. A stalled output holds back pass two, which fills pass two's line
buffer, which holds back pass one and finally ``s_axis_tready``.

The throughput goal is 29.55 Mpixel/s, measured over whole rows in steady state,
for ``W`` of 24 and more, within a frame and for frames of one size back to
back. Frames of ``W = 8`` and ``16`` run at the rates given in *NLM filter
top-level microarchitecture*, section Throughput.

Column bus
~~~~~~~~~~

In a slot the top sends the 7x7 window around the block centre as seven column
beats in the first seven cycles of the slot. Beat ``c`` (0 to 6) carries image
column ``cx-3+c``, and its pixel ``m`` (0 to 6) is image row ``cy-3+m``, both
clamped to the frame. Each pixel occupies 18 bits of ``col_in_data``:

===================  ==============================
bits                 content
===================  ==============================
``18m+7 : 18m``      pixel ``m``
``18m+17 : 18m+8``   ``r`` of pixel ``m``
===================  ==============================

``col_in_valid`` is high on the seven beats, ``col_in_first`` on beat 0, and
``col_in_shift[3:0]`` gives the block's shift on beat 0. The top keeps at least
nine cycles between two first beats.

Within the window ``Wn[m][c]``, the reference pixel is ``a_p = Wn[2+i][2+k]``
and candidate ``j`` has ``b_jp = Wn[2+dy+i][2+dx+k]``.

Tile
~~~~

Lane ``l`` (0 to 5) of the tile with ``tile_id = t`` serves offset
``j = 6t + l``. The tile keeps two window banks: one is loaded while the lanes
compute distances from the other. A lane computes one term a cycle for nine
cycles and shifts each candidate pixel that it reads into a delay line of its
own. It then looks up its weight and gives ``w_j * b_jp`` for one ``p`` a cycle
from that delay line, while the next block's distances are computed. The lane
sum adds the six lanes' products, their weights and the largest of their
weights into one registered word each cycle.

The chain word has the weighted sum in bits 47:25, the weight sum in bits 24:10
and the largest weight in bits 9:0. Each tile registers ``chain_in_data`` at its
west edge and ``chain_out_data`` at its east edge, and adds its lane sum in
exactly one cycle between them: the weighted and weight sums add and the largest
weight is the larger of the two. A block gives nine words, one for each
``p``, and the weight sum and largest weight are the same in all nine. The column bus is registered the same way, so a
tile sees every beat exactly two cycles after its west neighbour and the chain
stays aligned with the columns. Where a slot carries no block, a tile adds zero.

If beat 0 of a block is on a tile's ``col_in`` pins in cycle ``T``, the chain
word for pixel ``p`` of that block, including this tile's lanes, is on its
``chain_out_data`` pins in cycle ``T + 32 + p``. This latency of 32 cycles is
the same in every tile.

Return path
~~~~~~~~~~~

``chain_in_data`` of ``u_tile0`` is zero. The result of ``u_tile3`` is
registered once in the top at the east end of the row (the loop-back register),
enters ``ret_in_data`` of ``u_tile3`` and passes through every tile on buffered
feedthroughs to ``ret_out_data`` of ``u_tile0``. The top captures it in a
register at the west pins of ``u_tile0``. With beat 0 on the pins of ``u_tile0``
in cycle ``T0``, pixel ``p`` is in the capture register in cycle ``T0 + 40 + p``.

Memories
--------

Seven ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros sit behind the ``sram_256x32``
wrapper. Three form pass one's line buffer, three pass two's, and one holds the
row state of the overlap average. A line-buffer word holds four rows of one
column, one byte each, and the address is the column. The three memories of a
pass hold a ring of 12 rows, so one read of all three gives 12 rows of one
column. Row ``y`` of a frame lies in ring slot ``(base + y) mod 12``, where the
frame's ``base`` continues the ring from the frame before, so a new frame never
overwrites rows that the previous one still needs. Writes use byte masks.

A pass reads its memories in seven cycles of its nine-cycle slot, and writes in
the other eleven cycles of each 18. ``A_DLY`` is tied to 1 and the BIST port is
tied off. Read data leaves a memory about 5.2 ns after the clock edge at the slow
corner, so it goes straight into a register placed at the macro's pins.

Floorplan
---------

The die is a long, flat block of about 4.0 by 1.27 mm. The four tiles stand
in a row along the north edge, ``u_tile0`` westmost, with a 9.6 um channel
between neighbours. Each east pin of a tile lies on the same Metal3 track as
its partner on the west edge, so the column bus and the chain cross a
channel on straight wires. The seven memories stand in a row along the south
edge in the order of the data: pass one's three in the west next to the
feeder, then pass two's three, then the row memory. Each is mirrored, so its
pins face the logic strip between the two rows, which holds the top's own
logic. The west margin beside ``u_tile0`` carries the column bus up from the
feeder and the return bus down to the normalizer, and the east margin holds
the loop-back register.

The streams enter and leave on the south edge, the input west of the memory
row and the output east of it. The APB, clocks, resets and test pins are on
the west edge. The sizes, margins and pin orders are derived in *NLM filter
physical design*.

Clocks, resets and modes
------------------------

``clk`` (7.518 ns) and ``pclk`` (20 ns) are asynchronous.

The top's ``clk`` reaches the tiles, the memories and its own registers
through a trunk that the flow lays out from the floorplan. Repeaters carry
the clock from the ``clk`` pin on the west edge along the middle of the
logic strip to the trunk's root, halfway along the tile row. The root drives
two matched branches, one to the middle of each pair of tiles, and each
branch ends in two taps, one right below each tile's ``clk`` pin, so the
four pins are clocked together. A tap drives its tile's pin and the two
regions of the strip on either side of it. Each region has a root for its
registers and roots for its clock gates (eight gates at most on each), and
the tree builder adds only the trees below those roots and below each clock
gate. A gate whose registers spread over more than 300 um of the strip
gets one tree for each 300 um group of them. ``pclk`` has a tree of its
own.

A tile clocks its registers its own insertion delay after its ``clk`` pin.
The top's flow reads that delay from the tile's slow Liberty view
(``max_clock_tree_path`` of ``clk``). A region's tree is shorter than the
tile's, so trim buffers go ahead of the early regions' roots until their
registers are clocked with the tiles'. The trim is set after the tree, again
on global-route parasitics and a last time on the routed block's extraction
in the ECO stage. The memories hang on an early branch from the trunk's root
and are clocked 0.9 ns ahead of the top's registers at the slow corner.
Their read-data registers stand at their output pins, so the read path needs
little of that lead, and the address and data inputs keep the rest of the
cycle. The targets for skew and insertion
delay and the derivation of the trunk are in *NLM filter physical design*,
section Clocks.

Each reset is asserted asynchronously and released through a two-stage
``reset_sync`` in its own domain. The top drives the tiles' ``rst_n`` from its
synchronized reset and each tile synchronizes it again, so all tiles leave
reset in the same cycle. Every ``reset_sync`` passes its raw input straight
through when ``test_mode`` is 1, so that scan shift never resets a register.

In ``func`` both clocks run at speed with ``scan_en`` and ``test_mode`` at 0. In
``shift`` both run at 25 MHz with both at 1. Every flop of the logic is a scan
flop on a chain. The spare flops that release 1.3 adds to the top are scan
flops on no chain, with every input tied (*NLM filter physical design*,
section Spare cells). Chains
stay in one clock domain and never end on a synchronizer's first stage. The
tile has four chains, which the top connects in series from ``u_tile0`` to
``u_tile3`` ahead of its own ``clk`` segments, and the top has one more chain for
``pclk``. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper,
with the test enable driven by ``scan_en``.
