NLM filter design review
========================

The plan was reviewed before any design work against the requirements alone.
Each finding below was worked as a concrete case, and the plan was changed as
stated. The last column names what covers the finding: a run of the top-level
testbench (``+test=NAME``), a unit bench, a sign-off check, one of our own
checks or a run record. Results of the checks are in *NLM filter
verification*, section Results.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With two window banks, block n+2 is loaded into block n's bank while
       block n is still being weighted, so the lane at dx = -2 reads an
       overwritten column and every block after the second is wrong.
     - serious
     - Each lane keeps the candidate pixels it read during the distance phase
       in a delay line of its own and weights from it.
     - ``blocks`` and ``workload`` (bit-exact, back-to-back blocks of both
       passes), and the tile unit bench (blocks in every slot, every chain
       word against the model)
   * - DR2
     - Block row j finishes output rows 2j-1 and 2j together, so at W = 256 up to
       256 pixels of row 2j must wait for row 2j-1. Holding them in flops would
       cost over half the top.
     - serious
     - The row memory word holds two 9-bit partial sums and the output pass's
       held pixel, read back at the next block row through a small reorder
       buffer in ``stream_out``.
     - ``wide`` (256 columns, row order, ``tlast``), ``pass2_off`` and the
       256-wide frames of ``workload``
   * - DR3
     - With ``m_axis_tready`` low for 1,000 cycles, pass-two blocks keep coming
       every 18 cycles and about 55 blocks of results overflow ``stream_out``.
     - serious
     - The scheduler issues a block only with a credit for all its results.
     - ``stalls`` (long and random output stalls, bit-exact) and the
       assertions in ``stream_out`` that a push always finds room
   * - DR4
     - One applied configuration cannot serve overlapping frames: a new width
       clamps frame N's last rows wrongly, and a ring restarting at row 0
       overwrites rows of frame N.
     - serious
     - A commit bit moves the staged set in one handshake, every frame carries
       its own descriptor, and the line-buffer rings continue across frames.
     - ``frames`` (256 x H and 8 x 8 in both orders, other shifts and
       enables, then the ten frames of the ``mixed`` case)
   * - DR5
     - In scan shift a zero shifted into the reset synchronizer drives every
       tile's reset low and clears the chains.
     - serious
     - ``reset_sync`` passes its raw input through when ``test_mode`` is 1.
     - the scan shift simulation with each reset held low in shift
       (``scripts/scan_shift/run.sh``, tile in CI, top in ``make signoff``),
       whose self-test must fail on a copy with the bypass's ``test_mode``
       select tied low
   * - DR6
     - ``presetn`` during a transfer can leave a mixed word, and ``rst_n`` alone
       leaves the compute side on defaults while the registers read the
       programmed set.
     - serious
     - The held copy has no reset, only request and acknowledge do; after
       ``rst_n`` the compute side asks for a fresh copy and keeps the input
       closed until it arrives.
     - ``resets`` (each reset alone, in each cycle of a transfer, both
       together, at minimum length, access right after) and the
       configuration unit bench (each reset in every cycle of a transfer)
   * - DR7
     - Sizes left out clock tree, scan and repair, which take a 790 um tile
       from 58% to 67-75% utilization.
     - serious
     - Each level's area is its synthesized cell area times 1.2 over its
       utilization, set from the first synthesis.
     - ``scripts/check_floorplan.tcl`` on the placed tile (CI) and the
       utilization check of ``make signoff``. The factor of 1.2 gave 68%
       (record 009), and at 1.42 the routed tile was 58.39% (records 010 and
       013). At 1.435 it is 57.89% (record 019).
   * - DR8
     - The usable stage time was 0.6 ns optimistic, since scan-flop setup at
       the slow corner is 0.5-0.6 ns.
     - minor
     - Budget 5.9 ns a stage.
     - sign-off's slack check at the slow corner: tile +0.076 ns, top
       +0.009 ns (record 020)
   * - DR9
     - ``round(1024/b)`` gives 1024 at b = 0 and 1, which wraps to 0 and makes
       a black candidate match anything.
     - minor
     - ``r(b)`` is 1023/b rounded half up with b = 0 read as 1, and the term is
       truncated by 10 bits, which bounds the distance at 584,649. The 20-bit
       saturation is unreachable and an assertion covers it.
     - ``black`` and ``flat``, the tile unit bench (black and white windows)
       and the lane's assertion on the distance
   * - DR10
     - A whole-frame throughput measurement including fill and drain reads
       about 29.5 Mpixel/s against a ceiling of 29.56.
     - minor
     - The goal is 29.55 Mpixel/s over whole rows in steady state.
     - ``workload`` (``FIGURE mpixels_per_s``, 29.56 Mpixel/s)
   * - DR11
     - The west margin had too few tracks for about 180 rising wires.
     - minor
     - The margin is sized from its track count (65 um or more).
     - ``make check-floorplan-top`` (west margin of 65 um or more), run by
       hand and in neither CI nor ``make signoff``. The routed top had no
       overflow and no DRC error (record 013).
   * - DR12
     - The return path had little margin as placed.
     - minor
     - At most 0.9 ns of feedthrough a tile, the capture register at the west
       pins of ``u_tile0`` and its clock no earlier than the loop-back
       register's.
     - flat timing across the four tiles. In the flat session of the
       hand-off Liberty check (databases of records 010 and 013), every
       return-bus pin had at least 3.02 ns of setup slack at slow and
       0.74 ns of hold slack at fast. The flat check of ``make signoff``
       passes (record 020: setup +0.009 ns at slow, hold +0.052 ns at fast).
   * - NT1
     - The 4.6 ns insertion delay was thought to break the 3.0 ns output
       delay.
     - not taken
     - The port budgets count from the mean clock arrival at the port
       registers, so the insertion delay does not enter them.
     - sign-off's ``clocks`` check (port registers near the mean arrival)
       and the flat clock tree check (insertion 4.133 ns at slow, record
       017)

Findings of the second plan review
----------------------------------

A second read of the plan against the requirements gave four more cases.
Each is settled in the specification or the interface document and covered
by a bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 256 x 512 frames back to back, the last block row leaves rows H-2
       and H-1 in the row memory while the next frame's first output block row
       wants the same fields. Either row H-1 is lost, or pass two waits about
       238 cycles a frame, which gives 29.547 Mpixel/s against 29.55.
     - serious
     - The output pass writes its even rows into pass two's ring and row H-1
       into the slot of row H-3, and pass one reuses a slot only after the
       output has read it. The next frame's output pass starts in the next
       slot (256 x 512 back to back: 4.5000 cycles a pixel).
     - ``workload`` (256-wide frames back to back, rate across the frame
       boundary)
   * - R2
     - With H = 8 and a stalled output, frames 0 to 3 can all be live, and a
       table of three descriptors gives frame 0's last rows frame 3's width.
     - serious
     - Four descriptor entries, and ``s_axis_tready`` stays low on a
       ``tuser`` beat while none is free.
     - ``frames`` (H = 8 and 10 with a different width each, long stall)
   * - R3
     - After power-on the compute side asks for a copy of a set that was never
       written, opens the input and starts a frame with a random size.
     - serious
     - ``COMMITTED`` is cleared by ``presetn`` and set by the first accepted
       commit, a copy request is served only while it is set, and the input
       stays closed until a set is loaded.
     - ``apb`` (a source sending frames before the first commit), ``resets``
       (``rst_n`` with nothing committed since ``presetn``) and the
       configuration unit bench (a copy request waiting for the first commit)
   * - R4
     - A second commit during a transfer is either queued or lost, so the
       registers can read a set that never applies.
     - minor
     - A commit during any transfer, the copy after ``rst_n`` included,
       returns ``apb_pslverr`` and has no effect, and ``STATUS.BUSY`` shows
       the transfer.
     - ``apb``, ``resets`` and the configuration unit bench (commit while
       busy)

Findings after the RTL freeze
-----------------------------

Two failing checks led to changes in the frozen RTL, each named in its
commit.

.. list-table::
   :header-rows: 1
   :widths: 6 32 14 26 22

   * - id
     - failing case
     - found by
     - fix
     - covered by
   * - F1
     - After the first frame start the top's control outputs went X. The
       scheduler reloaded its last-block flags in every cycle from the frame
       table, whose entry has no reset and is written on the edge that makes
       the frame live.
     - four-state check on the top's RTL
     - The last-block flags are held low while their pass has no live frame
       (8683772).
     - the four-state check on the top's RTL and final netlist (pass, 1451
       samples, 8 beats out, records 015 and 017) and the twelve bench runs
       on the changed scheduler (pass, record 017)
   * - F2
     - In the top's gate-level simulation from a random start, the top's
       reset synchronizer can start low, so the tile's ``rst_n`` has no
       falling edge and the tile's own synchronized reset starts released at
       random. The bank-reuse assertion then fired at the first clock edge,
       before the tile had been reset.
     - sign-off's gate-level simulation of the top
     - Both tile assertions also need ``rst_n`` high (a96f7eb). Assertions
       are not synthesized, so the logic is unchanged.
     - sign-off's gate-level simulation of the top, 24 of 24 runs passing
       on the synthesized and final netlists (record 017). Every run of the
       final netlist failed on this assertion in record 013.

Findings of the release 1.2 review
----------------------------------

Release 1.2 adds ``FORMAT_ERROR`` to ``STATUS`` as a functional ECO on
release 1.1's routed top. The change was reviewed on its own, against the
released interface, specification, RTL of ``stream_in``, ``apb_regs`` and
``cfg_sync``, the SDC and the ECO stage. The reviewer also worked through the
frame check (stalls, ``W = 8``, back-to-back widths, a set loaded in the
cycle of a frame's first beat), ``rst_n`` alone in each phase of the
handshake, ``presetn`` alone at its minimum length, a clear meeting a new
report and a four-state start, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR13
     - The released top has +0.009 ns of setup, from
       ``u_stream_in.rows_in[4]`` to ``A_ADDR[4]`` of
       ``u_line1.g_memory[0]``. New flops beside ``u_stream_in`` load that
       region's clock leaves, which delays the launch and not the memory's
       clock, and about 10 ps turns the path negative (reasoned). The
       flow's own ECO stage reroutes every signal net, which cost about
       0.1 ns on release 1.1, and targets of no moved cell and no cell but
       the patch's left no legal repair.
     - serious
     - The ECO routes only the nets whose pins changed, keeps the new flops
       off clock leaves whose registers are within 0.1 ns of the setup
       limit, and may run one round of repair, counted apart from the patch.
       Setup and hold on the ECO's own extraction are among its targets, and
       the clock tree is not frozen.
     - sign-off of the ECO top, and the table of the twenty worst setup and
       hold paths before and after in both modes (``eco/path_table.sh``),
       record 021: +0.079 ns of setup, and the released path off the list
   * - DR14
     - With the handshake idle, ``presetn`` forces the acknowledge high at
       once, but the ``clk`` side still reads it low for two cycles. A break
       accepted then raises the report, which is acknowledged and dropped
       while the ``pclk`` side is in reset, so the flag stays 0. The same
       break two cycles later is kept pending and reported, and no stated
       window allowed the loss.
     - serious
     - The interface states the window, from the latency bound before
       ``presetn`` falls until the third ``clk`` edge after it, and the
       testbench accepts either outcome inside it.
     - the testbench's sweep of a break over every cycle around
       ``presetn`` at its minimum length, passed on the RTL and the ECO
       netlist (record 021)
   * - DR15
     - The crossing bound was taken from the launching clock. The released
       SDC bounds each crossing by the capturing synchronizer's clock, and
       with the launching clock the path from the acknowledge into the
       ``clk`` synchronizer could take 20 ns, so the windows stated in
       ``clk`` cycles would not hold in the layout.
     - minor
     - One period of the capturing clock, clock latency ignored, on both new
       crossings.
     - sign-off's constrained, exceptions and slack checks of the ECO top,
       and the gate-level runs of the window cases on its final netlist,
       passed in record 021

Release 1.3
-----------

Release 1.3 adds spare cells to the top as an ECO on release 1.2's routed
top, and gives the tile a testbench of its own. The change was reviewed on
its own, against the released documents, flow, ECO script, sign-off
configurations, our own check scripts, the tile's RTL and the reference
model. The reviewer also found sound: tied clock and data pins need no
constraint or crossing entry, equivalence needs no entry for spares, tie nets
are driven by diffusion so antennas do not rise, the four-state check judges
control outputs only, the hierarchy clock-tree check takes registers by their
clock so tied flops are not counted, and both recorded tile survivors can be
killed by a tile bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR16
     - The frozen check lists every instance with a clock pin and its
       driver. A spare flop with its clock pin on a tie cell counts as an
       added clock-tree sink, so with ``clock_tree`` kept the top with
       spares fails sign-off.
     - serious
     - ``spare_c*`` under ``[frozen]`` ``except`` with its reason, and the
       clock tree kept for every released cell.
     - the frozen check of ``nlm_top_spares`` in the release run (record
       023: 7 of 7 items pass, 74 clock-tree changes excepted)
   * - DR17
     - The scan-shift check and the floorplan and scan-target check collect
       every scan flop and fail on one that is on no chain or whose scan
       enable does not follow ``scan_en``. Spare flops are off chain with
       their scan enable tied low, so ``make signoff`` fails, and the
       specification's rule that every flop is on a chain no longer holds.
     - serious
     - Both checks leave out ``spare_c*`` by name and check their count
       against the spare list. The specification and the integration notes
       say that spares are off chain.
     - scan shift on the top with spares, and each check seen to fail on a
       logic flop taken off its chain and on a spare list that disagrees
       (record 023)
   * - DR18
     - A configuration has one bench. A second tile bench would count for
       coverage and mutants but not at a release, so the two survivors would
       stay listed at ``make release``, and replacing the bench moves the
       tile's power, and each tile copy's power at the top, onto the new
       bench's workload.
     - serious
     - The tile bench replaces the top's bench in the tile's configuration
       and carries a workload at one block every nine cycles on image data.
     - the tile's sign-off (bench, coverage, mutants, power) in the release
       run (record 023: 50 of 50 mutants caught, 47.32 mW against 44.33 mW)
   * - DR19
     - "Chain inputs at their extremes" has no expected value: the tile adds
       the chain fields modulo their widths, while the model asserts that
       the sums fit, so an all-ones word stops the model and wraps in the
       RTL.
     - minor
     - The extremes are the largest words that the specification's sums
       allow at each tile position.
     - the tile bench's ``blocks`` runs at each ``tile_id``, whose largest
       words reach the specification's bounds at ``u_tile3``
   * - DR20
     - Each cluster ties about 30 pins low and 2 high, so with a fanout of 8
       it needs about 5 tie cells, and the 150 um rule over a strip of about
       151 um needs more clusters than the first estimate, more again with a
       Manhattan distance. Goals set from that estimate would fail, and new
       wires beside the worst path cost release 1.2 0.046 ns.
     - serious
     - The distance is stated (Manhattan, from a register's centre to the
       mean of its cluster's cell centres), and the cluster count and the
       goals follow from the map that the script chooses before the run. One repair round of at most 10 cells is
       allowed and counted apart from the spares.
     - the frozen goals and the table of the twenty worst paths before and
       after, in the release run (record 023: 666 cells added against 676,
       534 nets rerouted against 4,989, no repair round, no path moved by
       more than 23 ps)

Release 1.4
-----------

Release 1.4 moves output row ``H - 1`` and the next frame's row 0 to other
slots of pass two's ring and lets pass one's output check look only at slots
that hold an output row (*NLM filter top-level microarchitecture*, sections
Output order and Frame end). The change was reviewed on its own, against the
specification, the microarchitecture and the RTL before and after, by
working cases through it and by simulation with a monitor that follows every
byte of pass two's ring and flags any unread output row or unread input row
that is written over. The monitor was seen to fire on two broken copies (the
check twelve rows too far back, and the ``H = 12`` case left out).

No fault was found. The reviewer found sound: every order of heights 8, 10,
12 and 14 at widths 8 to 256 and mixed widths, with and without output
stalls and input gaps (768 runs); output stalls of 40 to 2,500 cycles started
at every frame end, with pass two held back in the middle of a row, also in a
frame's last block row (3,530 runs); 500 random sequences of two to seven
frames with stalls up to 20,000 cycles and resets, none of which hung; frames
of more than 256 rows; the first frame after reset (``ring_row`` 255 is slot
``B - 1``); the ``H = 12`` rule whatever the heights of earlier frames, since
the extra row's slot holds an output row only when ``H = 12``; no cycle of
waits at ``H = 12``; and the readiness registered twice, since every pointer
it reads only moves forward. Frames of one size back to back took exactly
``18 * W/2 * H/2`` cycles at every width from 24 to 256 in steps of 8 at ten
heights from 8 to 32. The only note was the smoke bench's default list,
which ran ``format.hex`` that it cannot read; it now leaves it out.
