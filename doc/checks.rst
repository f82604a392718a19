Netlist checks
==============

Two checks of our own run on the netlists that the flow writes, beside the
testbenches on the RTL. The scan shift simulation shifts patterns through the
stitched chains of a placed stage. The four-state simulation starts the RTL
and the given netlists with every register unknown and looks for X or Z on
the control outputs once the resets have been applied. Each check takes the
level as its argument, prints one summary line and exits with 0 only on a
pass:

.. code-block:: sh

   scripts/scan_shift/run.sh nlm_tile
   scripts/four_state/run.sh nlm_tile rtl build/nlm_tile/1_synth.v

Both work in ``build/checks/<level>/``. With ``--self-test`` before the level,
each one runs on bad copies of its design instead and passes only if every
bad copy fails. A missing tool, PDK file or netlist is reported as a failure.

Scan shift simulation
---------------------

What it runs
~~~~~~~~~~~~

OpenROAD writes the Verilog netlist of the newest stage that has a stamp and
stitched chains, taking the stages in the order in which ``flow/run.sh`` runs
them. A stage whose ``scan_out`` ports are still driven by tie cells comes
before stitching and is skipped. For ``nlm_top`` the tile's netlist is written
in the same way, and each hardened tile is entered through its own chains.

``chains.py`` traces every chain from ``scan_in[k]`` through the ``SCD`` pins of
the scan flops to ``scan_out[k]``. Buffers and inverters on a link are followed.
A hardened tile is entered at its ``scan_in[k]`` pin and left at its
``scan_out[k]`` pin with the length of the tile's chain ``k``. A constant
propagation over the liberty functions of the cells then gives every pin value
in shift mode (``scan_en`` and ``test_mode`` at 1). The static checks are:

=========================  ====================================================
check                      fails when
=========================  ====================================================
continuity                 a link has no scan input after it, forks, loops or
                           inverts, or a chain ends on another ``scan_out`` bit
drivers                    a net has more than one driver
flop count                 a flop is not a scan flop, or a latch is present
coverage                   a scan flop or a tile chain is on no chain, or on two
balance                    a chain holds fewer or more of its clock's flops
                           than an even split gives (``floor`` or ``ceil``)
scan enable                ``SCE`` of a scan flop does not follow ``scan_en``
resets in shift            a reset or set pin is active with every reset high
clocks                     a clock pin does not reach a port through buffers
                           and open clock gates, a chain mixes clocks, or a
                           flop is clocked on the falling edge
chain ends                 a chain ends on a synchronizer's first stage
=========================  ====================================================

Verilator then simulates the netlist in shift mode with cell models that Yosys
builds from the liberty (``read_liberty``) and a latch model for the two clock
gates, which Yosys cannot build from their state table. The kit's own Verilog
models are not used here because, in Icarus, they lose bits behind a clock tree
until ``Q`` has a delay. Both clocks run at 40 ns, each chain's input is
changed and its output sampled at its own clock's falling edge, and every other
input is held at 0. The run has four kinds of phase:

=================  =================  ========================================
phase              cycles             resets
=================  =================  ========================================
reset              8                  all low
shift              longest + 128      all high
``rst_n`` low      longest + 128      ``rst_n`` low, the others high
``presetn`` low    longest + 128      ``presetn`` low (top only)
shift again        longest + 128      all high
=================  =================  ========================================

The pattern of each chain is random with runs of 12 to 40 zeros, and it starts
with 24 zeros followed by ones. Every flop on a chain, the synchronizer flops
included, therefore holds both values during the first shift phase. A model of
each chain gives the expected output of every cycle, and the simulation must
match it bit for bit. In the shift phases the output is the input delayed by
exactly the chain's length. In the first shift phase only the cycles after the
chain has been filled are compared, because the flops without a reset start
from random values.

Resets in shift mode
~~~~~~~~~~~~~~~~~~~~

Every ``reset_sync`` passes its raw reset straight through when ``test_mode`` is
1 (*NLM filter design review*, DR5). A reset held low in shift mode therefore
holds every flop with an asynchronous reset in its domain at 0 for the whole
phase. A chain then shifts normally only behind its last such flop, and nothing
that enters at ``scan_in`` reaches ``scan_out``. The check takes the held flops
from the constant propagation and requires the output to be what the chain
gives with those flops at 0. In the tile with ``rst_n`` low, 46 of the 4117
flops are held:

=====  ======  =====  ===================
chain  length  held   flops passed at end
=====  ======  =====  ===================
0      1029    7      362
1      1029    22     6
2      1029    15     363
3      1030    2      374
=====  ======  =====  ===================

What it leaves out
~~~~~~~~~~~~~~~~~~

The models have no delays, so setup and hold on the chain links are left to
static timing in the ``shift`` mode. No capture cycle is simulated, and the
data inputs never change. Memories are simulated with their models but are on
no chain. The netlist of the stage is checked, not the layout, and a stage
written before clock tree synthesis has no clock buffers to follow.

Spare cells
~~~~~~~~~~~

The level ``nlm_top_spares`` is the top with spare cells added to its
routed database (``build/nlm_top_spares/final.odb``). Its spare flops are scan
flops with a reset whose ``CLK``, ``D``, ``SCD`` and ``SCE`` are tied low and
whose ``RESET_B`` is tied high. They are on no chain and their scan enable does
not follow ``scan_en``, so both scan checks, this one and the floorplan and
scan-target check, leave every instance named ``spare_c*`` out of their flops
by name. Instead they hold the spares to the spare list
(``build/nlm_top_spares/spares.txt``), which gives one cell a line as
``instance cell x_um y_um cluster``:

=========================  ====================================================
check                      fails when
=========================  ====================================================
list                       a line does not parse, or names no ``spare_cNN_``
                           instance or one twice
listed spares              a listed spare is missing or has another cell
spare flops                the number of spare flops found differs from the
                           number of flops in the list
ties                       a spare flop's ``CLK``, ``D``, ``SCD`` or ``SCE`` is
                           not low, or its ``RESET_B`` not high, in both modes
                           (the floorplan check wants them on ``sg13g2_tielo``
                           and ``sg13g2_tiehi`` outputs)
=========================  ====================================================

Every other flop must still be on a chain. The two checks are run as follows, and
``--spares LIST`` or ``SPARE_LIST`` names another list:

.. code-block:: sh

   scripts/scan_shift/run.sh nlm_top_spares
   LEVEL=nlm_top_spares openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

The floorplan check judges this level by the top's targets and settings, on
its final database and with the top's own constraints. Its routing-layer item
used to stop the check on any routed database, because the wire's shapes were
read with a method that OpenROAD does not have. It now walks each wire with
odb's wire decoder. The placed databases of the tile and the top have no
wires, so their results are unchanged.

Bad inputs
~~~~~~~~~~

``--self-test`` first requires the unchanged netlist to pass, then checks two
bad copies:

.. list-table::
   :header-rows: 1

   * - bad copy
     - seen as
   * - the ``SCD`` pin of the middle flop of chain 1 tied low
     - "chain 1: broken after ...", from the trace
   * - the ``test_mode`` select of the cell behind the reset synchronizer tied
       low
     - static errors, and with them overruled, hundreds of wrong bits on
       every chain that holds a flop with a reset

The second copy is the design before DR5 was fixed. Zeros shifted through the
synchronizer reset the tile's control flops, and the simulation shows it.

For ``nlm_top_spares`` two more must fail. A logic flop of chain 1 is taken
off its chain, with its successor shifting from the flop's own scan input, and
the last spare flop is left out of a copy of the spare list. The floorplan
check has the same two bad inputs in ``scripts/test_check_floorplan.sh
nlm_top_spares``, which first requires its spare and chain items to pass on
the unchanged database:

.. list-table::
   :header-rows: 1

   * - bad input
     - seen as
   * - a logic flop off its chain
     - "1 scan flops are on no chain", and "FAIL chains: 1 flops on no chain"
   * - a spare list without one spare flop
     - "74 spare flops in the netlist, 73 in the spare list", and "FAIL
       spares" with "74 spare flops found, 73 listed"

Results
~~~~~~~

==============  ==================  =================================  ========
level           stage               result                             run time
==============  ==================  =================================  ========
nlm_tile        ``8_detail_place``  pass, chains of 1029, 1029, 1029,  27 s
                                    1030 flops
nlm_tile        self-test           pass                               65 s
nlm_top         ``8_detail_place``  fail                               4 s
nlm_top         ``13_final``        pass, chains of 4849, 4850, 4849,  n/a
                                    4854 and 99 flops (release 1.1,
                                    records 017 and 019)
nlm_top_spares  ``final``           pass, chains of 4852, 4852, 4852,  197 s
                                    4857 and 103 flops, with 80 spare
                                    flops off the chains (record 027)
nlm_top_spares  self-test           pass (record 027)                  532 s
==============  ==================  =================================  ========

The spares top of record 027 has 720 spare cells in 40 clusters, 80 of them
flops. The floorplan check passes on it with the same 80 spare flops and
chains of 736, 736, 736, 737 and 103 own flops. Before the database existed, both checks were
also tried on a copy of ``nlm_top_eco`` with 3 spare flops, 6 spare gates and 4
tie cells, unrouted. Without the spare list both scan checks fail on that copy
with 3 scan flops on no chain, and this one also with 3 whose ``SCE`` does not
follow ``scan_en``.

The placed top failed for two reasons. Its netlist drove ``scan_out[3:0]``
twice, because the nets that buffered the tiles' chain outputs to those ports
before stitching were left in place and kept the ports' names. With those four
buffers removed from a copy of the netlist, the chains are 4838, 4839, 4838
and 4843 flops through the four tiles and 74 on ``pclk``, and chains 1 to 3
match in every phase. Chains 0 and 4 then failed on the 64 flops behind the
clock gates of ``cfg_sync``, whose test enable is tied to 0 (*Configuration
registers and transfer*, Clock gates and scan).

Four-state reset simulation
---------------------------

What it runs
~~~~~~~~~~~~

Icarus (``-g2012``) simulates one level from a start in which every register
is unknown, and looks for X or Z on the control outputs once the resets have
been applied. The sources follow the level, and each one gets its own run and
its own verdict in the summary line:

.. code-block:: sh

   scripts/four_state/run.sh nlm_top rtl build/nlm_top/1_synth.v

Without a source the RTL and ``1_synth`` are run. A netlist under ``build/``
must have the stamp of its stage. In a top netlist the hardened tiles are
taken from the tile's netlist of the same file name in ``build/nlm_tile``
(``--tile`` names another), so the synthesized top runs with the synthesized
tile and the final top with the final tile. Memories use the kit's models with
``FUNCTIONAL`` defined. The check works in ``build/checks/<level>/four_state``.

Icarus cannot read all of our SystemVerilog, so Yosys elaborates the RTL with
its slang front end (``read_slang``) and writes it out as plain Verilog.
Processes are lowered without ROM inference or optimization, assertions are
removed, and every initial value is stripped, so that every register starts at
X. The only initial values in the RTL belong to the ``int`` loop variables of
``column_feeder``, which nothing reads. The top keeps ``nlm_tile`` as an
instance and gets the tile's converted RTL for it. The check fails if the
converted text still sets an initial value or holds a Yosys cell.

The cell models are a run-time copy of the kit's, made in the work folder, in
which every flop and latch output is delayed by 0.1 ns. The kit's models have
no delays in Icarus, and behind a clock tree a flop on a deep branch would
otherwise take the new value of a flop on a shallow one. The check fails if it
finds fewer than 20 outputs to delay.

The resets start unknown and fall at 0.5 ns, before the first clock edge. Each
is released at the falling edge after four rising edges of its own clock, the
minimum length in *NLM filter interface*, section Resets. Data buses are X
while they carry nothing, and the other inputs are held at known values. The
control outputs are sampled as follows:

.. list-table::
   :header-rows: 1

   * - output
     - sampled
   * - ``col_out_valid``, ``col_out_first`` (tile)
     - every ``clk`` falling edge
   * - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``, and ``col_out_valid``, ``col_out_first`` of
       ``u_tile0`` to ``u_tile3`` (top)
     - every ``clk`` falling edge
   * - ``apb_pready``, ``apb_pslverr`` (top)
     - every ``pclk`` falling edge
   * - ``apb_prdata`` (top)
     - in the access phase of a read
   * - all of the above except ``apb_prdata`` and ``apb_pslverr``
     - at 1.5 ns, in reset
   * - ``apb_pslverr`` (top)
     - at the first ``pclk`` falling edge, with ``presetn`` low

The sample at 1.5 ns checks that the resets act asynchronously.
``apb_pslverr`` is left out of it because it comes from ``error_q`` and
``commit_ok_q`` in ``apb_regs``, which have no reset by design and are
reloaded on every ``pclk`` edge. After the release the tile gets two blocks of
seven beats. The top gets reads of the four registers and of one unmapped
address, a commit of an 8 x 8 frame, reads of the status register until the
commit is taken, and then the frame itself, with ``m_axis_tready`` high. A run
passes with no X or Z in any sample and with the stimulus seen at the outputs.
That means 14 beats from the tile, and from the top the 8 beats, one frame
start and at least one beat of ``u_tile3``. A watchdog ends a stuck top run at
60 us.

What it leaves out
~~~~~~~~~~~~~~~~~~

Data outputs are not checked, and a reset is never applied in the middle of a
frame. Icarus ignores the kit models' specify blocks, so apart from the 0.1 ns
on flop outputs the netlists run without delays. Gate models are pessimistic
for X, and so is the converted RTL, where most ``if`` and ``case`` statements
have become ``?:`` operators. A failure must be traced to its flop before it is
taken as a design fault.

The frame arrives at one point of the scheduler's 18-cycle period, so an X
that would only meet a decision at another point is missed. We ran a copy of
the testbench with the first input beat delayed by 0 to 17 cycles. The current
RTL passed at every delay. With the live-frame term removed from ``last_row2``
alone the unchanged testbench fails, with it removed from ``last_row1`` alone
only a delay of 9 cycles fails, and with it removed from ``last_col1`` or
``last_col2`` no delay fails.

Bad inputs
~~~~~~~~~~

``--self-test`` first requires every unchanged source to pass. Each source
then gets one bad copy for every reset synchronizer and one in which the
register with a reset nearest to a control output loses it. In a netlist the
synchronizer's output is left floating and the flop's ``RESET_B`` is tied
high. In the converted RTL the synchronizer's second stage keeps its unknown
start value and the register's reset branch is removed. The self-test passes
only if every bad copy fails:

.. list-table::
   :header-rows: 1

   * - bad copy
     - seen as
   * - tile, output of ``u_reset_sync.stage2`` floating (netlists)
     - X in reset, X in 14 of 87 samples, no beat out
   * - tile, ``u_reset_sync.stage2`` left unknown (RTL)
     - X in reset
   * - tile, reset of ``col_out_valid`` taken off
     - X in reset
   * - top, ``u_preset_sync.stage2`` left unknown (RTL)
     - watchdog, X in 8174 samples, no beat out
   * - top, ``u_reset_sync.stage2`` left unknown (RTL)
     - watchdog, X in 7972 samples, no beat out
   * - top, reset of ``u_stream_in.in_frame``, behind ``s_axis_tready``, taken
       off (RTL)
     - watchdog, X in 7897 samples, no beat out

Results
~~~~~~~

=========  =========================  ===================================  ========
level      source                     result                               run time
=========  =========================  ===================================  ========
nlm_tile   RTL, ``1_synth``           pass, 87 samples and 14 beats each   4 s
nlm_tile   ``13_final``               pass, 87 samples and 14 beats        5 s
nlm_tile   self-test on all three     pass, 6 of 6 bad copies fail         27 s
nlm_top    RTL                        pass, 1451 samples and 7 reads,      4 s
                                      8 beats out, 224 tile beats
nlm_top    self-test on the RTL       pass, 3 of 3 bad copies fail         25 s
nlm_top    ``13_final``               pass, 1451 samples, 8 beats out,     n/a
                                      224 tile beats (records 017, 019)
=========  =========================  ===================================  ========

The top's RTL failed until the scheduler was changed. The frame table's
entries have no reset, and an entry is written on the same ``clk`` edge that
makes its frame live. The last-block flags (``last_col1``, ``last_row1``,
``last_col2``, ``last_row2``), which compare the block position with the
entry's width and height, were therefore X for one cycle at the first use of
each entry after reset. The X reached ``issue_valid``, the tiles'
``col_out_valid`` and finally ``s_axis_tready`` and the ``m_axis`` outputs
(X in 6060 of 8480 samples, no beat out). The flags are now held low while
their pass has no live frame. The two-state testbenches cannot see the change,
because ``ready1`` and ``ready2`` already require a live frame, and the top's
bench, coverage and mutant checks pass on the changed RTL. The top rebuilt
from it passes on its final netlist as well (records 017 and 019).
