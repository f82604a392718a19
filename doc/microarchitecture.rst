NLM filter top-level microarchitecture
======================================

``nlm_top`` runs both filter passes over a shared row of four tiles. The input
fills pass one's line buffer, a scheduler gives pass one and pass two a block
slot in turn, and each block's 7x7 window goes to the tiles on the column bus.
The chain words come back on the return bus, are normalized into restored
pixels and averaged where blocks overlap. Pass one's result rows go into pass
two's line buffer, and pass two's result rows wait in the row memory and in pass
two's line buffer until the output stream reads them back in raster order. This
document explains how that is timed and why nothing is overwritten before it has
been read. The algorithm, the ports and the tile timing are in the *NLM speckle
filter specification* and the *NLM filter interface*.

Units
-----

=====================  ==============================================================
module                 what it does
=====================  ==============================================================
``nlm_top``            resets, registers, memories, tiles, loop-back and capture
                       registers, and the wiring between the units below
``stream_in``          accepts beats, opens frames, writes pass one's line buffer
``frame_table``        descriptors of the (at most four) frames in flight
``scheduler``          period counter, block positions of both passes, readiness,
                       issue register
``column_feeder``      window reads, row select with edge clamping, reciprocal
                       table, column bus register into ``u_tile0``
``block_tags``         one entry per slot for the eight slots a block is in flight
``normalizer``         centre term, dividend and divisor, 8-stage divider
``overlap_average``    horizontal and vertical sums, rounding, all result writes
``stream_out``         raster read-back, beat assembly, output queue
``line_buffer``        three ``sram_256x32`` forming one 12-row ring, read flops
=====================  ==============================================================

The period
----------

Everything runs on an 18-cycle period counted by ``phase`` (0 to 17). Phases 0
to 8 are pass one's slot and 9 to 17 pass two's. A pass issues at most one block
in its slot, so each pass gets one block every 18 cycles. Since a block finishes
four output pixels on average, a pixel leaves every 4.5 cycles in steady state,
which is 29.56 Mpixel/s at 133 MHz.

The scheduler decides one cycle before the slot (phase 17 for pass one, 8 for
pass two) and loads the block into the issue register, where it stays for the
whole slot. If the pass is not ready, the slot stays idle and the tiles add zero
for it.

With ``s`` the first phase of the slot (0 or 9), a block moves through the top as
follows. ``p`` is the pixel of the block (``p = 3i + k``).

=============================================  =====================
event                                          cycle
=============================================  =====================
readiness computed and registered twice        ``s - 3`` to ``s - 1``
block in the issue register                    ``s`` to ``s + 8``
read of window column ``c`` (0 to 6)           ``s + 1 + c``
read data in the flops at the macro pins       ``s + 3 + c``
seven rows picked and clamped                  ``s + 4 + c``
beat ``c`` in the column bus register          ``s + 5 + c``
chain word of pixel ``p`` in the capture flop  ``s + 45 + p``
product ``wmax * a_p``                         ``s + 46 + p``
dividend ``2N + D`` and divisor ``2D``         ``s + 47 + p``
restored pixel out of the divider              ``s + 55 + p``
last write of the block                        ``s + 71`` at most
=============================================  =====================

The column bus register holds beat 0 of a block in cycle ``T0 = s + 5``, so the
capture flop sees pixel ``p`` at ``T0 + 40 + p`` as the specification requires.
Results of the two passes therefore reach the overlap average back to back, one
pixel a cycle without a gap: pass one's nine pixels in phases 1 to 9 and pass
two's in phases 10 to 17 and 0.

Because every latency is fixed, a block's bookkeeping lives in ``block_tags``,
indexed by a slot counter that advances at phases 1 and 10. The entry of slot
``n`` is written in cycle ``s + 8`` with the block's position, edge flags and the
nine reference pixels ``a_p`` (taken from window beats 2 to 4). The normalizer
reads it four slots later and the overlap average five slots later. Only the
valid bits have a reset.

Memory access plan
------------------

Each memory does one access a cycle, in the phases below. The plan has no free
cycle left in pass two's line buffer or in the row memory.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - memory
     - access
     - phases
   * - pass one's line buffer
     - pass one window reads (all three macros, one column)
     - 1 to 7
   * -
     - input pixel writes (one byte each)
     - 8 to 17, 0
   * - pass two's line buffer
     - pass two window reads
     - 10 to 16
   * -
     - pass one results, one column of up to three rows
     - 8, 9, 17
   * -
     - pass two even rows and row ``H-1``, one column
     - 0, 1, 2
   * -
     - output reads of even rows, one pixel
     - 3 to 7
   * - row memory
     - pass one partial sums, reads
     - 16, 17, 0
   * -
     - pass two partial sums, reads
     - 7, 8, 9
   * -
     - pass one partial sums, writes
     - 11, 12, 13
   * -
     - pass two partial sums and held pixels, writes
     - 2, 3, 4
   * -
     - output reads of odd rows, one pixel
     - 1, 5, 6, 10, 14, 15

A block finishes at most three columns (``cx - 1``, ``cx`` and, in the last
block of a row, ``cx + 1``), so three write cycles per pass and period always
suffice. The rows of one column that a pass writes sit in adjacent ring slots,
which fall into at most two macros at the same address, so a column is one write
cycle with byte masks.

Every address and enable at a macro pin comes from a flop. The feeder works out
the column of the next beat a cycle ahead, and the overlap average decides each
access one cycle ahead and keeps only a byte select between its result flops
and the write data. Read data goes straight into flops at the macro pins.

Rings and global row numbers
----------------------------

Each line buffer is a ring of 12 rows. A row is identified by a global row
number that counts rows across frames, so frame row ``y`` of a frame whose first
row has global number ``B`` is row ``B + y`` and lies in slot ``(B + y) mod 12``.
This is the specification's ``base``, and it continues from frame to frame. Both
rings use the same numbering. The units exchange global row numbers modulo 256
and compare them as signed 8-bit differences, which is safe because no two of
them ever drift more than a few dozen rows apart.

A block of block row ``j`` (``cy = 2j``) reads rows ``cy - 3`` to ``cy + 3``,
clamped to the frame. The progress pointers are:

==============  ================================================================
pointer         meaning
==============  ================================================================
``rows_in``     rows of pass one's ring fully written by the input
``release1``    rows below this are no longer read by pass one
``rows_mid``    rows of pass two's ring fully written by pass one
``release2``    rows below this are no longer read by pass two
``ring_row``    the next output row that the stream reads from pass two's ring,
                with ``ring_column`` the columns already read
==============  ================================================================

After the last block of block row ``j`` has been issued, the next block row
reads nothing below ``cy - 1``, so the release pointer moves to ``B + cy - 1``
(``B`` in the first block row, ``B + H`` in the last).

The readiness rules are:

=========  ========================================================================
pass       a block of block row ``j`` at column ``cx`` may go when
=========  ========================================================================
one        rows up to ``min(cy + 3, H - 1)`` are in: ``rows_in > B + min(cy + 3, H - 1)``
one        the rows it writes into pass two's ring (``cy - 1``, ``cy``, and ``cy + 1``
           in the last block row) are free there: the row twelve back is released
           by pass two and the output row that shares its slot has been read
two        rows up to ``min(cy + 3, H - 1)`` have been written by pass one
two        the held bytes it overwrites (odd row ``cy - 1``) have been read by the
           output stream up to column ``cx + 1``
=========  ========================================================================

From its third block row on, pass two reads the top two rows of its window for
the last time, so their columns left of the current window count as free for
pass one before the block row ends. Without this, pass one would stall on the
extra row that its last block row writes and starve pass two at every frame end.

In steady state pass one runs between 3 and about 3.6 block rows ahead of pass
two (for ``W = 256``). Pass two needs more than 3 (it reads up to ``cy + 3``,
which pass one finishes two block rows later, plus the result latency), and pass
one cannot pass the point where pass two's output rows still occupy the slots.
Both limits move with the latency, which is why narrow frames lose rate (see
Throughput).

The input may run up to 12 rows ahead of pass one. It writes at most 11 pixels
per period against the 4 that pass one consumes, so it catches up quickly after
a gap.

Row memory
----------

The row memory has one word per column (``W`` words).

========  ============================================================
bits      content
========  ============================================================
8:0       pass one's partial sum for row ``cy + 1``
17:9      pass two's partial sum for row ``cy + 1``
25:18     pass two's held pixel of odd row ``cy - 1``
31:26     unused
========  ============================================================

A partial sum is the horizontal sum of up to two restored values of the block
row's bottom row. The next block row reads it two cycles before the top row of
the same column arrives, adds its own horizontal sum and divides by 2 or 4. The
first block row of a frame reads nothing and the last writes nothing, so no
partial sum crosses a frame boundary.

Overlap average
---------------

A block's restored pixels arrive in the order ``p = 0`` to ``8``. The right
column of each block (``k = 2``) is kept per pass and row and added to the left
column of the next block. The value that is added to the restored pixel (that
right column, the partial sum and the rounding offset) is prepared one and two
cycles ahead, so one adder and a shift follow the divider. The top and middle
rows of a column are final. The bottom row is final in the last block row and a
partial sum otherwise. Column ``k`` is complete seven cycles after pixel ``k``
and is written in the fixed cycles above. An idle slot leaves the right columns
and the column values of its pass untouched.

Output order
------------

Block row ``j`` finishes output rows ``cy - 1`` and ``cy`` (and, in the last
block row, ``H - 1`` as well), both column by column, but the stream must send
``cy - 1`` entirely before ``cy``. We keep the two rows in different places:

- odd rows (``cy - 1``) in the held byte of the row memory,
- even rows (``cy``) in pass two's ring, in the slot of input row ``cy - 2``,
  except row 0, which takes the slot just below the frame (``B - 1``),
- row ``H - 1`` in pass two's ring, in the slot of input row ``H - 2``.

Block row ``j`` is the last to read input rows ``cy - 2`` and ``H - 2``, and the
first block row reads nothing of the previous frame, so these slots become
output rows column by column behind the window. The output row of slot ``q``
then stays until the stream has read it, and pass one's next input row for that
slot (``q + 12``) waits for that. The slots taken by output rows have strictly
increasing global numbers in stream order: ``B - 1`` for row 0, ``B`` for row 2,
then ``+2`` per even row, ``B + H - 2`` for row ``H - 1`` and ``B + H - 1`` for
the next frame's row 0. Pass one therefore needs just one comparison with
``ring_row``, against the highest of its slots that holds an output row. That
is the slot of row ``cy`` except in the last block row of a frame of ``H = 12``,
where the extra row ``cy + 1`` lands on the frame's own row 0. At other heights
the extra row's slot holds an input row only, which the release check covers.

The stream reads one pixel per access, eight per beat, as rows in raster order.
In each block row it first sends the even row of the previous block row from the
ring (5 reads per period, about ``3.6 W`` cycles) and then the odd row of the
current block row from the held bytes, which it reaches while pass two is still
producing it. The held bytes of an odd row are overwritten by the next odd row a
whole block row later, so the held check almost never stalls pass two.

A beat starts only when pass two has finished all its pixels and a place in the
two-entry output queue is reserved for it (the reservation is the credit). The
eight reads then complete whatever ``m_axis_tready`` does, and the queue takes
the beat. The stream's position, the row (with its pass-two block row and
whether it is held, even or ``H - 1``) and the columns read, is what frees held
bytes and ring slots. While ``m_axis_tready`` is low the position stops, pass two
stops at its held check, pass one at its ring check and the input at its
release check, and finally ``s_axis_tready`` falls. The tiles never stall.

Pause in the middle of a row
----------------------------

A pass-two block writes columns ``cx - 1`` and ``cx`` of the even row into the
slot of input row ``cy - 2``, which the next block of the same row still reads.
Without pauses the next block is issued 18 cycles later and has read those
columns long before the results arrive. When pass two stops in the middle of a
row, because the output is stalled, the next block may not have been issued when
the results are due. The overlap average then holds those two columns back (the
values stay in its column flops, which only a valid block overwrites) and
writes them in a free write cycle once the next block has been issued and its
reads are done. The block is counted as written only then. Only the block before
a pause is ever held back, and it is written before the next block's results
arrive.

Descriptors
-----------

A frame opens on a ``tuser`` beat while ``cfg_loaded`` is 1 and one of the four
frame table entries is free. The entry takes ``cfg_width``, ``cfg_height``, the
shifts and the enables. Input, pass one, pass two and output each keep a 3-bit
frame counter, and the entry of frame ``n`` is ``n mod 4``. A pass works on its
frame while the input counter is ahead of its own, and an entry is free again
once the output has sent the frame's last beat. Frames of any sizes follow one
another without a gap. Each counter moves to the next frame on its own, and the
next frame's rows simply continue the global row numbers.

Between frames a beat without ``tuser`` is taken and dropped. While no entry is
free, ``s_axis_tready`` is low between frames for every beat, so that it comes
from flops alone and no input reaches it: placed, the earlier form, low for a
``tuser`` beat only, missed setup on the path from ``s_axis_tuser`` between the
two port budgets. The end of row and end of frame are flags in flops for the
beat to come.

A disabled pass still reads its window, because the reference pixels are
needed, but raises no ``col_in_valid``, so the tiles add zero. The normalizer
then divides ``2 a_p + 1`` by 2, which gives ``a_p``.

Frame end
---------

The last block row of pass two finishes rows ``H - 3`` (held bytes), ``H - 2``
and ``H - 1`` (the ring slots of input rows ``H - 4`` and ``H - 2``). None of
these places is used by the next frame's first block rows, so pass two starts
the next frame in the very next slot. The next frame's row 0 goes into the slot
of the old frame's input row ``H - 1``, and its row 1 into the held bytes, which
the stream has long finished with by then. The stream lags by one extra ring
row at the frame boundary (``H - 2``, ``H - 1`` and the next row 0 all come from
the ring) and catches up over the next block rows, because it reads odd rows
faster than pass two makes them.

In frames of ``H = 10`` back to back, pass one's last block row writes row
``H - 1`` into the slot of the previous frame's input row ``H - 3`` while the
stream may still be in the previous frame's last rows. That slot holds no
output row, so pass one goes on. Row ``H - 1`` is kept in the slot of ``H - 2``
rather than ``H - 3`` for this reason.

So from ``W = 24`` there is no wait at frame ends (see Throughput).

Throughput
----------

Measured with the smoke bench (record 025), source always valid and sink
always ready.
Within a frame the rate is taken over rows 8 to ``H - 8``. Back to back it is
taken over the second to fourth of four frames of ``H = 64``, from the first
output beat to the last, which falls one beat short of whole frames.

==========  ===================  =====================
``W``       within a frame       back to back, H = 64
==========  ===================  =====================
8           13.1 Mpixel/s        13.5 Mpixel/s
16          23.6 Mpixel/s        23.9 Mpixel/s
24          29.556 Mpixel/s      29.554 Mpixel/s
32          29.556 Mpixel/s      29.553 Mpixel/s
64          29.556 Mpixel/s      29.554 Mpixel/s
256         29.556 Mpixel/s      29.555 Mpixel/s
==========  ===================  =====================

Counted between the first output beats of successive frames of one size, a
frame of ``W = 24`` or more takes exactly ``18 * W/2 * H/2`` cycles at every size
measured (record 025 lists them, from 24x8 to 256x512), which gives
29.556 Mpixel/s in the long run. At ``H = 10`` a frame of ``W = 8`` takes 648
cycles and one of ``W = 16`` 828.

A block row of a narrow frame is not much longer than the result latency (about
70 cycles). At ``W = 8`` and ``16`` the two passes cannot find a lead that
satisfies both readiness rules, and pass two also waits for the stream to catch
up with the previous odd row. These widths run correctly at a reduced rate.

Reset and clocking
------------------

``rst_n`` and ``presetn`` pass through their own ``reset_sync``. The synchronised
``rst_n`` clears every control flop of the compute domain: all counters and
pointers, the frame table counters, the tag valid bits and both queues. Frames in
flight are dropped, ``m_axis_tvalid`` and ``s_axis_tready`` fall, and the input
waits for ``cfg_loaded`` again. The memories keep their contents, but every
pointer starts from its reset value, so nothing is read before it has been
written again.

Data flops have no reset. Register groups written with a clear enable (frame
table entries, tag entries and the two queues) are clocked through
``clock_gate``. Scan ports stay unconnected to logic in the RTL, and
``scan_out[4]`` is 0.

Assertions in the RTL check the top's own invariants: no pass runs ahead of the
frames the input has opened, the two passes never issue in the same cycle, the
queues never overflow, a queue place is reserved for every beat, and a held-back
block is written before the next block's results arrive.

Verification
------------

``tb/unit/run_top.sh`` builds ``tb/unit/top_smoke_tb.sv`` with Verilator and runs
it on the frame cases in ``tests/cases`` or on case files given as arguments.
The bench programs the registers over APB, commits each frame's set before its
``tuser`` beat, streams the frames and compares every output beat, ``tuser`` and
``tlast``. Plusargs add input gaps (``+gaps``), random output stalls (``+ready``),
one long output stall (``+stall_at``, ``+stall_cycles``) and a reset of the
compute domain alone in the middle of a run (``+reset_at``). With the source
always valid and the sink always ready it prints the rates above. ``+idle``
lists every slot that a pass with a live frame leaves idle, with the failing
rule.
