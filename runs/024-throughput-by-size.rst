Top: throughput by frame width and height
=========================================

The documents gave the 29.55 Mpixel/s goal with no width named, and said
that frames follow one another with no wait at frame ends. The
microarchitecture's Throughput table already listed ``W = 8`` and ``16`` at
reduced rates and ``W = 24`` back to back at 29.40 Mpixel/s, without the
frame height behind the back-to-back column. We measured the rate over a grid
of sizes to state where the goal holds. No design file changed.

How it was run
--------------

The smoke bench (``tb/unit/run_top.sh``) ran release 1.3's RTL, which is
``rtl/`` with ``eco/rtl.patch`` applied to a copy, at commit 5150902. The
cases were four frames of one size each, written by the reference model into
``build/`` (not committed)::

  import make_cases as mc
  frames = [mc.frame(mc.ultrasound(300 + k, w, h), w, h, 4, 5) for k in range(4)]
  text = mc.format_file([], mc.case_words(frames))

with ``W`` of 24, 32, 40, 48 and 56 at every even ``H`` from 8 to 40 and at
50, 66 and 100, ``W`` of 24, 32, 40, 48, 64, 96 and 256 at ``H`` of 8, 10,
12, 16 and 64, and ``W`` of 8 and 16 at ``H`` of 10 and 64. Every run used ``RUN_ARGS="+seed=1"`` (source always valid, sink
always ready), and all 145 runs passed bit-exact. For the cycles a frame,
the copy of the bench also printed the cycle of each frame's first output
beat, one ``$display`` added in ``report_rate``.

Results
-------

The bench's own rate lines at ``H = 64`` give the Throughput table as it
stood::

  pass r24x64 +seed=1
    rate: frame 1 24x64 rows 8 to 56: 4.5000 cycles/pixel, 29.556 Mpixel/s
    rate: frames 1 to 3 back to back: 4.5237 cycles/pixel, 29.401 Mpixel/s
  pass r32x64 +seed=1
    rate: frames 1 to 3 back to back: 4.5003 cycles/pixel, 29.553 Mpixel/s
  pass r8x64 +seed=1
    rate: frame 1 8x64 rows 8 to 56: 10.1250 cycles/pixel, 13.136 Mpixel/s
    rate: frames 1 to 3 back to back: 9.8370 cycles/pixel, 13.520 Mpixel/s

Within a frame, every width from 24 to 256 ran at 4.5000 cycles a pixel at
every height of 24 and more (``W = 8`` 13.136, ``W = 16`` 23.644 Mpixel/s).
Counted between the first output beats of frames two, three and four, the
frames that take more than ``18 * W/2 * H/2`` cycles are these, and every
other size in the grid took exactly that:

=====  =========  ==============  ==========  ===========
``W``  ``H``      cycles a frame  18 W/2 H/2  Mpixel/s
=====  =========  ==============  ==========  ===========
8      10         684             360         15.56
8      64         5,022           2,304       13.56
16     10         900             720         23.64
16     64         5,688           4,608       23.95
24     8          900             864         28.37
24     10         1,134           1,080       28.15
24     14 to 100  4.5 W H + 36    4.5 W H     29.40 at 64
32     10         1,458           1,440       29.19
=====  =========  ==============  ==========  ===========

``W = 24`` at ``H = 12`` took exactly 1,296 cycles. ``W = 32`` loses only at
``H = 10``, which the documents did not say before: the goal holds back to
back from ``W = 40`` at every height tried, and at ``W = 32`` except
``H = 10``.

What changed
------------

The specification, the microarchitecture's Frame end and Throughput
sections, the README's opening and targets table, and ``signoff/pending``
now name the sizes that miss the goal. The cause of the losses at
``W = 24`` and at ``W = 32, H = 10`` was not traced. Heights above 100 at
``W`` of 24 to 56, and heights other than 8, 10, 12, 16 and 64 at wider
frames, were not run.
