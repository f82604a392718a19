NLM filter design review
========================

The plan was reviewed before any design work against the requirements alone.
Each finding below was worked as a concrete case, and the plan was changed as
stated. The last column names the bench run (``+test=NAME`` of the top-level
testbench) or the flow run that covers the finding.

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
     - ``blocks``, ``workload`` (bit-exact, back-to-back blocks of both passes)
   * - DR2
     - Block row j finishes output rows 2j-1 and 2j together, so at W = 256 up to
       256 pixels of row 2j must wait for row 2j-1. Holding them in flops would
       cost over half the top.
     - serious
     - The row memory word holds two 9-bit partial sums and the output pass's
       held pixel, read back at the next block row through a small reorder
       buffer in ``stream_out``.
     - ``wide`` (row order, ``tlast``), ``pass2_off``
   * - DR3
     - With ``m_axis_tready`` low for 1,000 cycles, pass-two blocks keep coming
       every 18 cycles and about 55 blocks of results overflow ``stream_out``.
     - serious
     - The scheduler issues a block only with a credit for all its results.
     - ``stalls`` (long and random output stalls, bit-exact)
   * - DR4
     - One applied configuration cannot serve overlapping frames: a new width
       clamps frame N's last rows wrongly, and a ring restarting at row 0
       overwrites rows of frame N.
     - serious
     - A commit bit moves the staged set in one handshake, every frame carries
       its own descriptor, and the line-buffer rings continue across frames.
     - ``frames`` (256 x H and 8 x 8 in both orders, other shifts and enables)
   * - DR5
     - In scan shift a zero shifted into the reset synchronizer drives every
       tile's reset low and clears the chains.
     - serious
     - ``reset_sync`` passes its raw input through when ``test_mode`` is 1.
     - scan shift simulation through every chain (``make scan-sim``)
   * - DR6
     - ``presetn`` during a transfer can leave a mixed word, and ``rst_n`` alone
       leaves the compute side on defaults while the registers read the
       programmed set.
     - serious
     - The held copy has no reset, only request and acknowledge do; after
       ``rst_n`` the compute side asks for a fresh copy and keeps the input
       closed until it arrives.
     - ``resets`` (each reset alone, in each cycle of a transfer, both
       together, at minimum length, access right after)
   * - DR7
     - Sizes left out clock tree, scan and repair, which take a 790 um tile
       from 58% to 67-75% utilization.
     - serious
     - Each level's area is its synthesized cell area times 1.2 over its
       utilization, set from the first synthesis.
     - floorplan check in CI on the placed tile
   * - DR8
     - The usable stage time was 0.6 ns optimistic, since scan-flop setup at
       the slow corner is 0.5-0.6 ns.
     - minor
     - Budget 5.9 ns a stage.
     - placed timing at the slow corner
   * - DR9
     - ``round(1024/b)`` gives 1024 at b = 0 and 1, which wraps to 0 and makes
       a black candidate match anything.
     - minor
     - ``r(b)`` is 1023/b rounded half up with b = 0 read as 1, and the term is
       truncated by 10 bits, which bounds the distance at 584,649. The 20-bit
       saturation is unreachable and an assertion covers it.
     - ``black``, the lane's assertion
   * - DR10
     - A whole-frame throughput measurement including fill and drain reads
       about 29.5 Mpixel/s against a ceiling of 29.56.
     - minor
     - The goal is 29.55 Mpixel/s over whole rows in steady state.
     - ``workload`` (``FIGURE mpixels_per_s``)
   * - DR11
     - The west margin had too few tracks for about 180 rising wires.
     - minor
     - The margin is sized from its track count (65 um or more).
     - floorplan check
   * - DR12
     - The return path had little margin as placed.
     - minor
     - At most 0.9 ns of feedthrough a tile, the capture register at the west
       pins of ``u_tile0`` and its clock no earlier than the loop-back
       register's.
     - flat timing across the four tiles
   * - NT1
     - The 4.6 ns insertion delay was thought to break the 3.0 ns output
       delay.
     - not taken
     - The port budgets count from the mean clock arrival at the port
       registers, so the insertion delay does not enter them.
     - sign-off timing (port budgets)
