NLM filter verification
=======================

The top-level testbench ``nlm_top_tb`` (``tb/nlm_top_tb.sv``) drives ``nlm_top``
through its ports only and checks every output beat against vectors from the
reference model. It was written from the *NLM speckle filter specification* and
the *NLM filter interface*, not from the RTL. The same bench runs on the RTL, on
gate-level netlists and on mutants, so it overrides no parameter, reads no
internal signal and writes no file.

How the bench works
-------------------

Each run loads one or more case files from ``tests/cases/``. These are written by
``model/make_cases.py``: a frame count, then for each frame a descriptor word
(size, shifts and enables), the input beats and the expected output beats.

``clk`` runs at the period given by ``+period_ns`` and ``pclk`` at 20 ns, started
3.3 ns late so that the two clocks never share an edge. Both resets are asserted
after time zero and held longer than their minimum, because a gate-level run
starts from random or all-ones state. No output is judged before that reset.

The source sends frames as AXI4-Stream beats, holding an offered beat until it
is taken. It can leave random gaps, send stray beats between frames and set
``tuser`` and ``tlast`` at random inside a frame. Before the ``tuser`` beat of a
frame, the bench commits that frame's set over APB and waits for ``BUSY`` to
fall. It commits only after the ``tuser`` beat of the frame before has been
taken, so every frame's descriptor is the set loaded before its first beat. A
frame becomes expected at the output when its ``tuser`` beat is taken.

The sink keeps ``m_axis_tready`` high, or stalls for short random spells, or
stalls for a set number of cycles once a given number of beats has left. These
checks apply in every run:

- Every output beat equals the expected word. ``m_axis_tuser`` is set on the
  first beat of each frame only, and ``m_axis_tlast`` on the last beat of each
  row only.
- While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, the beat stays the
  same and ``m_axis_tvalid`` does not fall.
- ``m_axis_tvalid`` is never high with no frame in flight.
- While ``rst_n`` is low, ``m_axis_tvalid`` and ``s_axis_tready`` are low, and
  ``s_axis_tready`` stays low for at least four cycles after the release.
- ``apb_pready`` is 1 in every access.
- Every frame sent has left in full when the run ends.

A run prints one ``CHECK`` line for each group of checks and ends with
``BENCH PASS``, or with ``BENCH FAIL`` and the first error. A watchdog on the
cycle count ends a run that hangs with ``BENCH FAIL``.

The APB task drives its signals 1 ns after the ``pclk`` edge and samples
``apb_prdata`` and ``apb_pslverr`` at the falling edge of the access phase. In
Verilator a task's drive at a clock edge can reach the design at that same edge,
so the offset is needed. The source and sink run in ``always`` blocks and drive
at the edge.

Runs
----

The runs below are the bench's plusargs entries. The sign-off tool adds
``+period_ns`` to each. Together they take about 570,000 ``clk`` cycles, and
about 4 s with Verilator on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - plusargs
     - what it covers and checks
     - review findings
   * - ``+test=workload``
     - One 64x32 frame with the source always valid and the sink always ready, bit-exact. Prints ``FIGURE mpixels_per_s``, measured over output rows 8 to 23 (16 whole rows, in steady state), and ``FIGURE cycles`` up to the end of that frame. Then the three 256x16 frames of the ``boundary`` case back to back in the same way, bit-exact. From the first beat of row 8 of one frame to that of the next, every span must take 4.5 cycles a pixel within 0.05% and reach 29.55 Mpixel/s. The rate of each span is printed as an ``INFO`` line.
     - DR1, DR10, R1
   * - ``+test=basic +seed=1``
     - 16x8, bit-exact with random input gaps, then again with short output stalls.
     - DR1
   * - ``+test=blocks +seed=2``
     - 32x16, back-to-back blocks of both passes, as above.
     - DR1
   * - ``+test=wide +seed=3``
     - 256x8 at full width (row order, ``tlast`` on every row and ``tuser`` on the first beat only), as above.
     - DR2
   * - ``+test=pass2_off +seed=4``
     - 32x12 with pass two off, then 16x8 with pass one off, as above.
     - DR2
   * - ``+test=black +seed=5``
     - 32x12 with black regions (reciprocal of 0), as above.
     - DR9
   * - ``+test=flat +seed=6``
     - 16x8 constant and 16x8 zero frames, as above.
     - DR9
   * - ``+test=stalls +seed=7``
     - Four 32x16 frames back to back with random output stalls and two stalls of 1000 cycles, bit-exact. The input must be held for at least 100 cycles in a row during a long stall. Then ten 32x16 frames, the 64x32 frame and a 256x8 frame with 26 long stalls, each starting at a random column of an odd row and lasting ``9 W + 300`` to ``9 W + 400`` cycles, bit-exact. The run passes global row 256.
     - DR3
   * - ``+test=frames +seed=8``
     - The seven frames of the ``frames`` case (256x8, 8x8, 256x8, 8x10, 16x8, 24x10, 8x8) back to back with a new set committed between frames, then the same frames in reverse order with a 3000-cycle output stall after the fourth beat. At least three frames must be in flight at once during the stall. The time from the first ``tuser`` to the last beat is printed for information. Then the ten frames of the ``mixed`` case, each of its own width and 8 or 10 rows high, some with a pass off, with short output stalls, a 4000-cycle stall three beats before the end of the first frame and a 2500-cycle stall in row 3 of the fourth. Four frames must be in flight at once. Then the ``back_to_back`` case: four frames of each of twelve sizes (32x10, 24x8, 24x10, 24x12, 24x64, 32x8, 32x12, 32x64, 40x8, 40x10, 256x8, 256x10), each size back to back with the source always valid and the sink always ready, bit-exact. The first output beats of frames two, three and four must lie exactly ``18 * W/2 * H/2`` cycles apart, and the group prints the cycles and the rate.
     - DR4, R2
   * - ``+test=resets +seed=9``
     - Each reset alone in mid-traffic, both together, a reset in every cycle of a configuration transfer, and accesses in the first cycle after each reset (see below).
     - DR6, R3, R4
   * - ``+test=apb``
     - Register map, reset values, reserved bits, ``apb_pslverr`` cases, ``BUSY``, ``COMMITTED`` and ``LOADED``, and the input closed until the first commit (see below).
     - R3, R4
   * - ``+test=input +seed=10``
     - Stray beats (with random ``tlast``) before the first commit and between frames, ``tuser`` and ``tlast`` at random inside frames, random gaps and output stalls, three frames bit-exact.
     - none (input format)

Resets
~~~~~~

Every reset in this run is held for exactly its minimum length: 4 ``clk`` cycles
for ``rst_n`` and 4 ``pclk`` cycles for ``presetn``. It is asserted between clock
edges.

``rst_n`` alone is asserted after 20 beats of the first of two frames have
left. The frames in flight must not reappear. A fresh frame is offered from the
cycle of the reset, must wait for the copy of the set, and must then pass
bit-exact. ``FRAME``, ``FILTER`` and ``STATUS`` are unchanged afterwards.

``presetn`` alone is asserted at the same point. The two frames must finish
bit-exact, the first access after the release (a read of ``FRAME``, set up in
the first ``pclk`` cycle) returns the reset value, and ``STATUS`` reads
``LOADED`` only. A frame sent without a new commit must use the kept set. A
write in the first cycle after a second ``presetn`` must read back.

``rst_n`` is then asserted with nothing committed since ``presetn``. The input
must stay closed for 1500 cycles, and ``STATUS`` must read 0. A commit, which
must be accepted, then opens the input for a bit-exact frame.

Both resets together in mid-traffic drop the frames, reset the registers and
close the input until a commit. The first APB access, a write in the first
``pclk`` cycle after ``presetn`` ends, must take effect.

``rst_n`` is then asserted 0 to 17 cycles after the second output beat of a
32x16 frame, one period of the schedule, while both passes have blocks in the
tiles. Each fresh frame after it is taken in turn from 32x12 with pass two
off, 16x8 with pass one off, 16x8 with both off and 16x8 with both on, and
must come out bit-exact with nothing of the dropped frame before it. The same
four frames are finally sent alone, each after 1500 idle cycles.

For the transfer sweeps, two sets are used. Set A is 8x10 with both passes off,
and set B is the ``basic`` frame (16x8, both passes on). The input is always the
``basic`` frame followed by eight stray beats. With A the output is the first ten
input beats unchanged, one beat to a row. With B it is the expected ``basic``
output. Any mix of the two sets gives a different size or different data. The
bench first measures the length of one transfer with back-to-back ``STATUS``
reads. It then commits the set that is not loaded and asserts ``rst_n`` 0, 1, 2
... ``clk`` cycles after the commit, over the whole transfer and three cycles
beyond, and then does the same with ``presetn`` in steps of one ``pclk`` cycle.
After every step the output must be exactly A or B.

APB
~~~

The register checks run while the source offers a frame from the first cycle
after power-on reset. No beat may be taken until the first commit.

- Reset values: ``CTRL`` 0, ``FRAME`` 0x01000100, ``FILTER`` 0x344 and ``STATUS`` 0.
- Addresses outside the map (0x10, 0x14, 0x40, 0x44, 0x80, 0x84, 0xC8, 0xFC, and
  the unaligned 0x01 and 0x06) give ``apb_pslverr`` and read 0. Writes to
  unmapped addresses, including aliases of the registers in the upper address
  bits, change nothing.
- ``FRAME`` and ``FILTER`` read back as written, with reserved bits 0. A write
  to ``STATUS`` gives ``apb_pslverr``. Writing 0 to ``COMMIT`` does nothing.
- Commits of illegal sizes (``WIDTH`` 0, 4, 12, 255, 257, 264, 511, ``HEIGHT``
  0, 6, 7, 9, 4095, 4097, 4098, 8191) give ``apb_pslverr`` and leave ``STATUS``
  at 0. After a legal set is loaded, an illegal commit leaves that set in use.
- Right after the first commit ``STATUS`` shows ``BUSY`` and ``COMMITTED``, and
  then ``COMMITTED`` and ``LOADED``. The corner sizes 8x8, 256x8, 8x4096 and
  256x4096 commit without error.
- A commit 80 ns after another, with a different ``FILTER`` written in between,
  gives ``apb_pslverr``. The first set must apply (both passes off, so the
  output equals the input), while ``FILTER`` reads the second value.
- After ``rst_n`` alone, ``BUSY`` must be seen during the copy, and a commit
  written then gives ``apb_pslverr`` and has no effect.
- ``presetn`` alone resets the registers and ``COMMITTED`` and keeps the loaded
  set.

Where the documents are open
----------------------------

The bench checks only what the documents state. In these places it makes the
reading given here.

- A copy request after ``rst_n`` that waits for the first commit does not show
  ``BUSY``, and a commit written meanwhile is accepted. Otherwise the request
  would block the very commit that it waits for.
- ``LOADED`` is read through a synchronizer, so after ``presetn`` the bench
  allows up to four ``STATUS`` reads for it to return to 1.
- An APB access whose setup phase lies in the first ``pclk`` cycle after
  ``presetn`` rises must be answered normally.
- An unaligned address is an address not in the register map, so it gives
  ``apb_pslverr``.
- After ``rst_n`` alone in a transfer, both the old and the new set are
  accepted, although the compute domain can only copy the new one.
- When a descriptor entry is freed is not stated, so the bench does not bound
  the number of frames in flight from above. It counts a frame from its
  ``tuser`` beat to its last output beat, and four such frames must be seen at
  once in the ``frames`` run.
- The specification asks for no idle slot in steady state, frame ends of
  frames of one size included. With the source always valid and the sink
  always ready, from row 8 of one 256x16 frame to row 8 of the next must take
  exactly 4.5 cycles a pixel. The 0.05% margin is half of what one idle slot
  per pass and frame would cost. The ``frames`` run times the period of
  smaller frames exactly.

Running the bench
-----------------

``tb/run_bench.sh`` builds the bench with the RTL, the SRAM models (with
``FUNCTIONAL`` defined) and the clock-gate cell model, and runs every run from
the project root. It prints one line per run with its cycle count, run time and
figures, and exits non-zero if any run fails. Names given as arguments select
runs (``tb/run_bench.sh apb resets``). ``BENCH_DUT`` can replace the list of
design files. The build and the logs go to ``build/bench/``.

A bench that cannot fail proves nothing, so it was seen to fail on a copy of the
case files with one expected word changed, on a truncated case file and on a
missing one. It was also run against a behavioural model of ``nlm_top`` with 14
deliberate faults, each of which at least one run caught.

Format error checks
-------------------

The checks of ``FORMAT_ERROR`` were written from the specification's format
rules and the windows in *NLM filter interface*, section Format error report,
apart from the RTL. A write of all ones to ``STATUS`` expects no
``apb_pslverr``, and a write of 0xFFFFFFF7 expects it.

The flag is checked against the specification in every run:

- The runs of correct frames (``workload``, ``basic``, ``blocks``, ``wide``,
  ``pass2_off``, ``black``, ``flat``, ``stalls``) end by reading the flag
  at 0.
- ``frames`` sends the 17 frames of ``tests/cases/format.hex`` (8x8 to
  256x8, 13 of them broken, every kind of break and several at ``W = 8``)
  back to back while ``STATUS`` is polled and cleared at random, with the
  pixels still bit-exact, then each frame alone, where the flag must equal
  the model's flag for that frame.
- ``input`` sends one break at a time of eight kinds (first beat, mid-row
  ``tlast``, missing ``tlast``, ``tuser`` inside a frame, last beat, three
  at ``W = 8``) and reads the flag just after the second ``pclk`` edge (0)
  and the third (1). Then 16 frames of random size with random breaks,
  stray beats, gaps and stalls, polled and cleared at random, and correct
  frames with stray beats between them, which must leave the flag at 0.
- ``apb`` starts with both resets together at their minimum length, checks
  that six ``STATUS`` writes with bit 3 at 0 return ``apb_pslverr`` and
  change nothing, and sweeps a clear across the setting of a new break over
  16 ``pclk`` offsets at two ``clk`` phases.
- ``resets`` asserts each reset alone in mid-traffic with broken frames,
  ``rst_n`` from 0 to 47 ``clk`` cycles after a break, a break on every
  ``clk`` edge from 30 before ``presetn`` falls to 14 after it with
  ``presetn`` at its minimum length, and both resets together at their
  minimum length at random points after breaks. Every reset is followed by a
  ``STATUS`` access in its first cycle.

Inside a stated window the bench accepts either value, and outside it only
the stated one. The set edge is checked exactly (the third ``pclk`` edge)
only when the handshake is idle, taken as no break or reset in the previous
600 ns, and otherwise within the simulation bound of ``9 T_p + 6 T_c``. The
interface does not say whether a clear acts at the end of its setup or its
access phase, so the bench allows both. The twelve runs take about 9 s on
the RTL (3 s of it the ``frames`` run), and all pass from all-ones
and random start states as well. Release 1.1's RTL fails every new check.

In the free windows the RTL behaves as follows (simulation, not a promise of
the interface): a clear that ends up to about 55 ns after the break's beat
leaves the flag set, and from about 65 ns it ends at 0. Breaks from 30
``clk`` edges before ``presetn`` falls to the second edge after it are
lost, and from the third edge on they are reported. ``rst_n`` lost the
break in one of 48 steps, when it fell 0.4 cycles after the beat.

In the release run of record 021 the sign-off command ran this bench on the
patched RTL (16 of 16 items), on the ECO netlist at gate level (24 of 24,
the window tests included), and for coverage (lines 99.77%, branches
99.18%) and mutants (100% and 85% of control). The survivors are release
1.1's three at the top. Of the two mutants drawn in the new logic, one was
caught and one, a synchronizer stage never reset, proved equivalent.

Unit benches
------------

Two unit benches run in CI beside the top-level bench. The tile bench
(``tb/unit/run_tile.sh``) drives four tiles alone and four in a row with the
reference model's tile blocks (``tests/cases/tile_blocks.hex``, black and
white windows included). In every cycle it compares each chain word, the
column outputs two cycles on and the return feedthrough. Blocks come back to
back, then shuffled with idle slots, then with a reset while three blocks are
in flight. The configuration bench (``tb/unit/run_cfg.sh``) lints
``apb_regs`` and ``cfg_sync``, checks after synthesis that the two copies of
the set map to 64 flops without reset, and asserts each reset in every cycle
of a transfer and both together during one. The compute copy may only change
to a whole set that a commit accepted. A smoke bench of the top
(``tb/unit/run_top.sh``) is run by hand only.

Tile sign-off bench
-------------------

``nlm_tile_tb`` (``tb/nlm_tile_tb.sv``) is the tile's sign-off bench, named in
``designs/nlm_tile.json``. It drives a single ``nlm_tile`` through its ports.
Like the top-level bench, it was written from the *NLM speckle filter
specification* (Column bus, Tile, Return path) and the *NLM filter
interface*, and it overrides no parameter, reads no internal signal and
writes no file. Unlike the top, it can drive what the column feeder never
does: ``col_in_first`` without ``col_in_valid``, gaps of any length, every
``tile_id``, chain inputs up to the largest sums and a reset with the clock
stopped.

What it drives
~~~~~~~~~~~~~~

Blocks come from four files of ``model/make_cases.py``, each block with its
seven beats, its shift and the nine chain words that each ``tile_id`` adds
for it:

===========================  ===========================================================
file                         blocks
===========================  ===========================================================
``tile_blocks.hex``          35 windows of the case images, edges included, and 13
                             extremes (black, white, checkerboards, an impulse)
``tile_bench_shifts.hex``    three image windows, each at shifts 0 to 15, with short,
                             middle and long distances
``tile_bench_workload.hex``  128 blocks of the 64x32 workload frame, pass one (shift 4)
                             and pass two (shift 5) in turn
``tile_bench_limits.hex``    the white window at shifts 0 and 13 and one image window,
                             with the words that each ``tile_id`` must send when its
                             chain input is the largest
===========================  ===========================================================

The largest chain input of ``tile_id = t`` is the sum of the ``6t`` lanes west
of it at their largest: a weighted sum of ``6t * 1023 * 255``, a weight sum of
``6t * 1023`` and a largest weight of 1023 (all zero for ``tile_id`` 0, whose
input the top ties to zero). For ``tile_id`` 3 this is 4,695,570 and 18,414,
and the white window then brings ``chain_out_data`` to exactly 6,260,760 and
24,552, the bounds in the specification's sum widths. Other chain inputs are
zero, the largest word, or random below it in each field, changing every
cycle. Words above these sums are never sent, since the model rejects them
and the RTL wraps.

Outside the workload run, ``col_in_data`` and ``col_in_shift`` carry random
values between blocks, and so does ``col_in_shift`` on beats 1 to 6.
``ret_in_data`` is random in every cycle. ``scan_en`` and ``scan_in`` stay
at 0.

How it checks
~~~~~~~~~~~~~

The bench plans a whole run first, one entry a cycle, and works out the
expected outputs from the plan. Inputs change a quarter period after the
rising edge, and the outputs are judged a quarter period after the falling
edge of every cycle:

- ``col_out_data`` and ``col_out_shift`` equal ``col_in`` two cycles before,
  in reset as well.
- ``col_out_valid`` and ``col_out_first`` equal ``col_in`` two cycles before
  while the tile is out of reset, and are 0 otherwise.
- ``chain_out_data`` equals ``chain_in_data`` two cycles before plus the
  tile's own word, with the sums added and the larger largest weight, as the
  model's ``combine_chain_words`` does. The own word of pixel ``p`` is due in
  cycle ``T + 32 + p`` for a block whose beat 0 was on ``col_in`` in cycle
  ``T``, and is zero in every other cycle. Before the run starts, the bench
  checks its own sum against the model's words for the largest inputs.
- ``ret_out_data`` equals ``ret_in_data`` in the same cycle.

A run ends with ``BENCH PASS``, or ``BENCH FAIL`` and the first error. It
also fails when no chain word of a block, or none outside blocks, was
checked, or when the run did not reach what it was written for, such as fewer than 500 cycles with
``col_in_first`` alone in ``first`` or too few flags cleared with the clock
stopped in ``clock_stop``. A watchdog on simulated time ends a run that does
not finish. A missing, short or overlong vector file fails the run.

Where the documents are open, the bench reads them as follows.

- The tile's reset is ``rst_n`` through a two-stage synchronizer. It acts as
  soon as ``rst_n`` falls, and lets go on the second rising edge with
  ``rst_n`` high. The first block after a reset therefore puts beat 0 on
  ``col_in`` in the cycle after that edge, which the bench takes as the first
  cycle after the reset. With ``test_mode`` at 1 (and ``scan_en`` at 0, as in
  a capture cycle) the synchronizer is bypassed, and a block may start in the
  cycle in which ``rst_n`` rises.
- A block is dropped when ``rst_n`` falls before its last word has left, and
  so is what it would have added. ``chain_out_data`` is not judged for the
  cycle in which ``rst_n`` falls and the two after it, since words already
  in the lane sum may still leave. From then on the tile must add zero until
  the next block, in reset as well.
- ``col_in_valid`` and ``col_in_first`` are ignored while the tile is in
  reset, so the bench drives them at random then.
- The interface does not forbid stopping ``clk``, and an asynchronous reset
  must act without an edge. With the clock stopped, ``rst_n`` falling must
  clear ``col_out_valid`` and ``col_out_first`` at once.
- ``tile_id`` is tied at the top. The bench changes it only while ``rst_n``
  is low.

Runs
~~~~

The sign-off command adds ``+period_ns`` to each run. Together the eight
runs take 21,633 cycles and about 0.5 s of processor time on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - plusargs
     - what it drives
   * - ``+test=workload``
     - The tile as ``u_tile0`` in the top: ``tile_id`` 0, chain input zero,
       the workload blocks twice over, one every nine cycles (256 blocks),
       with shift 4 and 5 in turn. ``ret_in_data`` carries the four tiles'
       sum of each pixel in cycle ``T + 39 + p``. Between blocks
       ``col_in_data`` holds the last beat and ``col_in_shift`` is 0.
       2,372 cycles.
   * - ``+test=blocks +tile_id=N +seed=M``, for ``N`` = 0 to 3
     - Every block of the image, shift and limit files back to back (99
       blocks), then shuffled with gaps of 9 to 68 cycles and ``col_in_first``
       alone in about one idle cycle in six, then a reset with two blocks in
       flight and twelve blocks from the first cycle after it. The chain
       input mode changes every block, and the limit blocks meet the largest
       input. About 2,700 cycles each.
   * - ``+test=first +seed=5``
     - ``col_in_first`` without ``col_in_valid`` in every idle cycle between
       two blocks for gaps of 9 to 26, once at every fourth distance from 7
       to 47 cycles after a block, for 25 cycles in a row, in the first cycle after a reset and in
       the cycle before a block. This is done for each ``tile_id``, which
       changes through a reset. 907 cycles carry the flag alone.
   * - ``+test=resets +seed=6``
     - ``rst_n`` alone for 4 to 7 cycles, falling 0 to 47 cycles after beat 0
       of a block that follows another by nine cycles, with noise on the
       column bus in reset, a new ``tile_id`` and two blocks from the first
       cycle after it. Then four resets with ``test_mode`` at 1, each
       followed by a block in the cycle in which ``rst_n`` rises, and a
       return to ``test_mode`` 0 through another reset.
   * - ``+test=clock_stop +seed=7``
     - Eight times, the clock stops for 3 to 10 periods during a pair of
       blocks, ``rst_n`` falls one period into the stop, and the flags,
       ``col_out_data`` and ``chain_out_data`` are judged one period later,
       still with no edge. Five stops catch ``col_out_valid`` high and two
       catch ``col_out_first`` high. ``rst_n`` stays low for four cycles
       after the clock restarts, and two blocks follow from the first cycle
       after the reset.

Workload for power
~~~~~~~~~~~~~~~~~~

Sign-off takes the tile's power from the run named ``workload``, so no
``[power]`` entry is needed. On the routed tile this run reads 47.3 mW at the
typical corner, against 44.3 mW from the top's workload in release 1.2. The
top's run carried a block in about 82% of its slots (7,168 blocks in
78,189 cycles), and ours carries one in every slot. A copy of the bench with
an idle slot after every fifth block (83% of slots) read 43.7 mW, so the
difference comes from the idle slots.

Results
~~~~~~~

The figures come from the sign-off command's function, gate-level and power
checks on the current RTL and the routed tile in ``build/nlm_tile``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - tile sign-off bench
     - top's bench, release 1.2
   * - bench runs on the RTL
     - 8 of 8 pass, 0.49 s
     - 12 of 12 pass
   * - coverage, lines / branches
     - 100% (142 of 142) / 100% (46 of 46)
     - 100% / 97.9%
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 28 of 30 / 19 of 20
   * - gate-level simulation
     - 16 of 16 items
     - 24 of 24 items
   * - tile power, typical corner
     - 47.3 mW
     - 44.3 mW

The ``test_mode`` arm of ``reset_sync``, which the top never reached, is now
covered. The three tile mutants that survived the top's bench are caught. A
block start on ``col_in_first`` alone (``rtl/tile/nlm_tile.sv:85``) fails
``first`` and the ``blocks`` runs. The lane sum enabled outside a block
(line 254) adds a nonzero word in the cycle after a block's last word, and
after a reset in mid-block, which every run judges. ``col_out_valid`` never
reset (line 67) stays high until the next edge, which ``resets`` sees half a
period after ``rst_n`` falls and ``clock_stop`` sees with the clock
stopped.

What it does not cover
~~~~~~~~~~~~~~~~~~~~~~

- Scan. ``scan_en`` stays at 0 and ``scan_out`` is not judged, because the
  final netlist carries chains that the RTL does not.
- Four tiles in a row. The column bus and chain between tiles are tested by
  the top-level bench and by the unit bench.
- Blocks closer than nine cycles apart, ``col_in_valid`` without a block and
  a gap inside a block's seven beats. The specification allows none of them.
- ``rst_n`` rising with the clock stopped, and ``tile_id`` changing outside
  reset.
- Cell delays. Like every gate-level run, the bench runs without them.

Coverage and mutants
--------------------

The sign-off command's coverage and mutant checks run each level's bench on
its RTL. Up to release 1.2 the tile had no bench of its own there and was
tested where it stands, inside the top, with its figures counting its own
RTL only. From release 1.3 the tile's configuration runs the tile sign-off
bench above. The figures are in the results table below.

The figures come from the release run of record 020 at both levels, on the
RTL after the changes F1 and F2 (*NLM filter design review*).

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

The stalls in the middle of odd rows (``stalls``) catch the mutant that never
holds back the two columns of a block before a pause (``defer`` stuck at 0 in
the overlap average). Three mutants of the top still pass every run, and
until release 1.3 three of the tile did too. The tile sign-off bench catches
those three (``first`` catches line 85, ``clock_stop`` lines 254 and 67), so
they are no longer listed (record 022). To look for anything else they
might change, a copy of the bench that prints every input and output transfer
was built against the design files of the mutant runs. Shuffled sequences of
all case frames (222 global rows) were sent with and without input gaps, with
the sink always ready and with output stalls of up to 40, 300 and 2000 cycles:
16 sequences for each top mutant, four more of 444 rows for the ring check, and
four for each tile mutant with passes off in the first two frames after
power-on. Flops started at all ones, and once at random. In all of these and in
the 12 runs, every transfer of every mutant came in the same cycle with the
same data as in the unchanged design. We found nothing at the ports that the
documents require and these mutants break.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - why the ports cannot show it
   * - enable of memory 1 of pass two's line buffer always on
       (``rtl/top/line_buffer.sv:21``)
     - The macro then reads in cycles where it would be idle. A read changes no
       stored word, and read data is only taken in the cycle after a planned
       read, so only power changes.
   * - ``release_gap == 8'hff`` inverted in pass one's ring check
       (``rtl/top/scheduler.sv:153``)
     - Pass one writes the odd and the even row of a column together. The even
       row's slot holds an output row, which the stream can only have read after
       pass two has released the row twelve back. The check on that output row is
       at least as strict as the mutated term in every state we reached, so the
       term never decides a slot.
   * - ``col_in_first`` without ``col_in_valid`` from the column feeder
       (``rtl/top/column_feeder.sv:184``)
     - A tile starts a block only on ``col_in_valid`` and ``col_in_first``
       together, so a first flag in an idle or disabled slot is ignored.

Each of these is listed in ``signoff/pending``.

Netlists
--------

Gate-level simulation
    Sign-off runs each level's bench (the twelve runs at the top, and from
    release 1.3 the tile bench's eight at the tile) on the synthesized
    netlist (``1_synth``) and on the final one (``13_final``) of each level, each from three random
    starts and from all ones. Cells come from Liberty with no delay. At the
    top the tiles are simulated as their RTL, so sign-off simulates the
    tile's netlist only in the tile's own run. A random start is what found
    the tile's assertions acting before the tile had been reset (*NLM filter
    design review*, F2).

Equivalence and RTL comparison
    Sign-off proves the final netlist equal to the synthesized one, register
    by register, and compares the final netlist with the RTL, by proof and
    over random cycles where the proof is incomplete. Scan is compared in
    ``func`` only. In record 013 the top's comparison with the RTL paired the
    wrong elements of unpacked arrays without reset: slang had packed element
    0 into the top bits, so ``block_first_col[1]`` held element 0's flop.
    The top's synthesis now maps such arrays to flops right after reading
    them (``flow/nlm_top/memories.tcl``), so each flop keeps its element's
    name. The RTL itself did not change.

Crossings
    Sign-off finds every crossing between ``clk`` and ``pclk`` and from an
    asynchronous input in the final netlist, and each must have a listed
    scheme with the structure that the scheme requires. The top lists six:
    the request synchronizer, the acknowledge and loaded synchronizers, the
    held set as a transfer qualified by the synchronized request, and the two
    resets in ``func``. In ``shift`` both raw resets pass the synchronizers'
    bypass, which sign-off takes on its written reason alone. The tile's
    check passes with no entry.

Four-state simulation
    Our check (*Netlist checks*, Four-state reset simulation) starts a level
    in Icarus with every register at X, applies the resets for their minimum
    length and requires the control outputs to stay known. It runs on the
    RTL, converted by Yosys's slang reader, and on the netlists of both
    levels. It found the scheduler's last-block flags going X after the first
    frame start (*NLM filter design review*, F1).

Scan shift
    Our check (*Netlist checks*, Scan shift simulation) traces every chain in
    the netlist of the newest stitched stage and shifts patterns through it,
    with each reset held low in turn. At the top each tile is entered through
    its own chains.

Across the hierarchy
--------------------

Sign-off times each level alone and sees the tile at the top only through its
Liberty view. Our flat timing and clock tree checks (*Hierarchy checks*) read
both levels' sign-off netlists and parasitics into one session, so they are
the reference for paths and clock arrivals that cross a tile's edge. The
clock tree check passes on the trunk with region taps that replaced the leaf
padding of record 013.

``make handoff`` writes the hand-off views from both levels' final databases
and checks them. The first check holds the tile's LEF pins against its GDS
and its routing tracks. The second times the top twice at each corner, once
with the tiles as their Liberty cell and once flat, and compares the slack at
every tile pin, in ``func`` and ``shift``. Since release 1.1 the views carry
the tile's derates in their check arcs and are timed at the slew bound that
the top must meet at every tile input, so they read pessimistic at nearly
every pin and at most 0.015 ns optimistic, against a limit of 0.05 ns.

Where the checks run
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - command
     - what it runs
   * - ``make ci``
     - At every landing: the reference model's self-checks, the unit benches,
       the sign-off command's lock, design, bench, coverage and mutant checks
       at both levels, the tile's flow to placement with the floorplan check
       and its bad-input test, the early sign-off of both levels'
       constraints, the scan shift on the placed tile, the four-state check on
       both levels' RTL and synthesized netlists, and the self-tests of our
       checks.
   * - ``make signoff``
     - Both levels from a clean build to ``13_final``, the sign-off command's
       whole run of each level (which adds gate-level simulation,
       equivalence, the RTL comparison, crossings, timing, layout and the
       decks), then flat timing, the clock tree and the other hierarchy
       checks, the scan shift on the top and the four-state check on both
       levels' RTL and final netlists.
   * - ``make handoff``
     - The hand-off views and their two checks, from existing final
       databases. ``make handoff-self-test`` runs the checks on bad copies.
   * - by hand
     - ``tb/run_bench.sh``, ``tb/unit/run_top.sh`` and ``make
       check-floorplan-top``.

Results
-------

All figures come from the run of record 027, one ``make signoff`` from a
clean clone, which built every level from an empty build folder and ran the sign-off command and our own checks on the
tile, with its own bench, and on the top with spares. The four-state rows of
the tile are from record 020, since ``make signoff`` runs that check on the
top with the tile's netlist inside it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - check
     - runs in
     - nlm_tile
     - nlm_top
   * - bench on the RTL
     - CI, sign-off
     - pass, 8 runs of the tile bench
     - pass, 12 runs, 29.56 Mpixel/s
   * - coverage, lines / branches
     - CI, sign-off
     - 100% / 100%
     - 99.77% / 99.19%
   * - mutants, all / control
     - CI, sign-off
     - 100% / 100% (30 and 20 caught)
     - 100% / 90%
   * - gate-level simulation
     - sign-off
     - both netlists pass, 16 of 16 runs
     - both netlists pass, 24 of 24 runs
   * - equivalence, final against synthesized
     - sign-off
     - pass
     - pass
   * - RTL comparison
     - sign-off
     - pass
     - pass, 7 of 7 items
   * - crossings
     - sign-off
     - pass
     - pass, every crossing listed
   * - four-state, RTL
     - CI, sign-off
     - pass, 87 samples, 14 beats out (record 020)
     - pass, 1451 samples, 8 beats out, 224 tile beats
   * - four-state, synthesized netlist
     - CI
     - pass (*Netlist checks*)
     - pass (CI)
   * - four-state, final netlist
     - sign-off
     - pass, 87 samples, 14 beats out (record 020)
     - pass, 1451 samples, 8 beats out, 224 tile beats
   * - scan shift
     - CI (tile), sign-off (top)
     - pass, four chains of 1,029 to 1,030 flops (placed tile)
     - pass, chains of 4,852, 4,852, 4,852 and 4,857 flops and 103 on
       ``pclk``, 80 spare flops off chain as listed
   * - flat timing
     - sign-off
     - in the flat top
     - pass in ``func`` and ``shift``, setup +0.015 ns at slow, hold
       +0.060 ns at fast
   * - clock tree across the hierarchy
     - sign-off
     - in the flat top
     - pass in ``func`` and ``shift``, skew 0.373 ns and insertion 3.913 ns
       at slow, skew 0.193 ns and insertion 1.765 ns at fast
   * - antennas across tile and memory edges (strict deck)
     - sign-off
     - in the top's GDS
     - pass, no marker
   * - hand-off LEF pins
     - handoff
     - pass, 472 pins and 662 rectangles on the tile's tracks
     - no view of the top
   * - hand-off Liberty against flat
     - handoff
     - pass in ``func`` and ``shift``, Liberty less flat -0.315 to -0.014 ns
       at slow setup and -0.052 to +0.015 ns at fast hold, at the top with
       spares
     - no view of the top

"Sign-off" in the second column means ``make signoff``, and "handoff" means
``make handoff``.

The tile and the top with spares pass every check of the sign-off command in
the run of record 027. The tile reads setup +0.076 ns at slow and hold +0.047 ns at fast, the top with spares
+0.015 ns and +0.063 ns. Every one of our checks passes, and both levels
pass the release bars (``make release``) on these databases. Earlier tops passed
every check of the command in their own releases (records 020, 021 and
023).

Not verified
------------

- Reset-domain crossings. Sign-off's crossing check does not judge them, nor
  reconvergence or data stability at a crossing. Resets in mid-traffic and in
  every cycle of a transfer are only simulated without delays, in the
  ``resets`` run and the configuration bench.
- Pulse width, the typical corner and the slew and capacitance limits across
  the hierarchy. Flat timing leaves them out. Sign-off checks them at each
  level, with the tile as its Liberty view at the top.
- The memories' BIST ports are tied off, and no test of the memories runs.
  The memories are on no chain and are simulated with the kit's functional
  model.
- Scan capture. Only shift is simulated and timed. A capture cycle has no SDC
  and no simulation, and no test patterns are written.
- The tile's Liberty views hold only while the chip drives every tile input
  within 0.25 ns, the slew at which the slow view is timed. The block's top
  does, and sign-off holds it there; nothing else is checked.
- Delays in simulation. Every gate-level simulation runs without cell delays
  (the four-state check gives each flop 0.1 ns only), so glitches and races
  are left to static timing.
- Tall frames. No frame taller than 32 rows is sent, and the 4096-row sizes
  are only committed over APB.
