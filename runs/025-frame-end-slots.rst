Top: frames back to back at the full rate from W = 24
======================================================

Record 024 found that frames of ``W = 32`` and ``H = 10`` back to back take
1,458 cycles a frame against ``18 * W/2 * H/2 = 1,440``, and that ``W = 24``
frames lose 36 cycles a frame (54 at ``H = 10``). This record traces both
losses to pass one's output check in ``scheduler`` and gives the repair of
commit 6e9745a, measured on the smoke bench before and after.

Cause
-----

A ``$display`` in a copy of ``scheduler`` printed the readiness terms of
every idle slot. Both losses are the first block of pass one's last block
row, held by its output check (``output_read1`` at 0, every other term at
1). That block row writes rows ``cy - 1``, ``cy`` and ``cy + 1`` into pass
two's ring, and the check compared the stream's position with the slot
twelve rows behind the highest of them, row ``cy + 1 = H - 1``.

* At ``W = 32, H = 10`` that slot held the previous frame's output row
  ``H - 1``, kept in the slot of its input row ``H - 3``, and the stream had
  not begun it (second frame: ``row1`` 18, slot 7, ``ring_row`` 7,
  ``ring_column`` 0). The stream lags one ring row at every frame end, and a
  frame of five block rows gives it no time to catch up.
* At ``W = 24`` the slot held no output row at all (``H = 16``: slot
  ``B + 3``, an odd input row) while the stream was still in row 4 of the
  frame, slot ``B + 2``, at column 16. The single comparison with
  ``ring_row`` made pass one wait until the stream had left row 4::

    p1 stall f1 cx0 cy14 row1=30 rows_in=37 rr=1 rf=1 or=0 ring_row=18 ring_col=16 rel2=19 prev=19

Repair
------

Output row ``H - 1`` moves to the slot of input row ``H - 2``, and the next
frame's row 0 to that of the old frame's row ``H - 1`` (``B - 1``), so the
output slots still rise in stream order (``overlap_average`` and
``stream_out``, whose ring pointer now resets to 255). At ``H = 10`` the slot
that pass one's last block row needs is then an input row only. Pass one's
output check compares with the highest slot that holds an output row: row
``cy``'s, or in the last block row of a frame of ``H = 12`` row
``cy + 1``'s, which is then the frame's own row 0. The release check on pass
two's reads still covers every row written. Nothing else in the schedule
changed.

Runs
----

The smoke bench (``tb/unit/run_top.sh``, ``RUN_ARGS="+seed=1"``: source
always valid, sink always ready) ran four frames of one size each, made by
the reference model as in record 024, on ``rtl/`` of f952f84 (release 1.3's
RTL, record 024's grid) and of 6e9745a, with one ``$display`` in a copy of
the bench for the cycle of each frame's first output beat. The sizes were
``W`` of 24, 32, 40, 48 and 56 at every even ``H`` from 8 to 40 and at 50,
66 and 100, ``W`` of 24 to 256 at ``H`` of 8, 10, 12, 16 and 64, ``W`` of 8
and 16 at ``H`` of 10 and 64, and 256x512 after the repair. All 140 runs
after the repair passed bit-exact. Cycles a frame, between the first output
beats of frames two, three and four:

=====  =============  ==============  =============  ==========
``W``  ``H``          f952f84         6e9745a        18 W/2 H/2
=====  =============  ==============  =============  ==========
8      10             684             648            360
8      64             5,022           5,022          2,304
16     10             900             828            720
16     64             5,688           5,688          4,608
24     8              900             864            864
24     10             1,134           1,080          1,080
24     12             1,296           1,296          1,296
24     14 to 100      4.5 W H + 36    4.5 W H        4.5 W H
32     10             1,458           1,440          1,440
256    512            --              589,824        589,824
=====  =============  ==============  =============  ==========

Every other size took exactly ``18 * W/2 * H/2`` before and after. The
bench's back-to-back rate at ``H = 64`` is now 29.554 Mpixel/s at ``W = 24``
(29.401 before) and unchanged at the other widths.

With output stalls and input gaps the smoke bench passed bit-exact on every
frame case of ``tests/cases`` but ``format`` (which it cannot read: its
frames break the row marks on purpose), on 75 grid cases with
``+ready=60 +gaps=30 +stall_at=20 +stall_cycles=800 +seed=3`` and on 35 with
``+ready=30 +seed=4``. All twelve runs of the top bench passed.

Not run: frames of different sizes back to back were not timed, and the
losses at ``W = 8`` and ``16``, whose cause is the result latency against a
short block row (*NLM filter top-level microarchitecture*, section
Throughput), were left as they are.
