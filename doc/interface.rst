NLM filter interface
====================

This document gives every port and register of ``nlm_top`` and ``nlm_tile``
and what is seen at them. The algorithm and the schedule are in the
*NLM speckle filter specification*.

Top ports
---------

=====================  ====  =====  ==================================================
port                   dir   width  use
=====================  ====  =====  ==================================================
``clk``                in    1      compute clock, 133 MHz
``rst_n``              in    1      compute reset, active low, asynchronous assertion
``pclk``               in    1      APB clock, 50 MHz, asynchronous to ``clk``
``presetn``            in    1      APB reset, active low, asynchronous assertion
``apb_psel``           in    1      APB select
``apb_penable``        in    1      APB enable
``apb_pwrite``         in    1      APB write
``apb_paddr``          in    8      APB byte address
``apb_pwdata``         in    32     APB write data
``apb_prdata``         out   32     APB read data
``apb_pready``         out   1      APB ready, always 1
``apb_pslverr``        out   1      APB error
``s_axis_tdata``       in    64     input pixels, pixel ``i`` of the beat in bits ``8i+7:8i``
``s_axis_tvalid``      in    1      input valid
``s_axis_tready``      out   1      input ready
``s_axis_tlast``       in    1      input row end (not used inside a frame)
``s_axis_tuser``       in    1      input frame start
``m_axis_tdata``       out   64     output pixels, same packing
``m_axis_tvalid``      out   1      output valid
``m_axis_tready``      in    1      output ready
``m_axis_tlast``       out   1      last beat of each output row
``m_axis_tuser``       out   1      first beat of each output frame
``scan_en``            in    1      scan shift enable
``test_mode``          in    1      test mode, bypasses reset synchronizers
``scan_in``            in    5      chains 0 to 3 on ``clk`` (through the tiles), 4 on ``pclk``
``scan_out``           out   5      chain outputs
=====================  ====  =====  ==================================================

A beat carries the eight pixels of columns ``8q`` to ``8q+7`` of one row, the
lowest column in the lowest byte. Rows follow one another in raster order, so a
row is ``W/8`` beats.

Both streams follow AXI4-Stream: a transfer takes place in a cycle where
``tvalid`` and ``tready`` are both high. The output holds ``tdata``, ``tlast``
and ``tuser`` stable while ``m_axis_tvalid`` is high and ``m_axis_tready`` is
low. ``m_axis_tvalid`` never falls without a transfer.

Tile ports
----------

=====================  ====  =====  ==================================================
port                   dir   width  use
=====================  ====  =====  ==================================================
``clk``                in    1      compute clock
``rst_n``              in    1      reset from the top, synchronized again inside
``tile_id``            in    2      instance number, tied by the top (0 west to 3 east)
``col_in_data``        in    126    column beat from the west
``col_in_valid``       in    1      beat valid
``col_in_first``       in    1      beat 0 of a block
``col_in_shift``       in    4      the block's shift, with beat 0
``col_out_data``       out   126    column beat to the east, two cycles after ``col_in``
``col_out_valid``      out   1
``col_out_first``      out   1
``col_out_shift``      out   4
``chain_in_data``      in    48     partial sums from the west
``chain_out_data``     out   48     partial sums to the east
``ret_in_data``        in    48     return bus from the east
``ret_out_data``       out   48     return bus to the west, a buffered feedthrough
``scan_en``            in    1      scan shift enable
``test_mode``          in    1      test mode
``scan_in``            in    4      scan chain inputs
``scan_out``           out   4      scan chain outputs
=====================  ====  =====  ==================================================

Timing at the tile pins is in the specification (column bus, tile, return
path). ``col_out_*`` of ``u_tile3`` is left open.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read as 0 and
ignore writes. ``apb_pready`` is always 1, so every access takes the two APB
cycles. An access to an address not in this table returns ``apb_pslverr`` and
reads 0.

=======  ==========  =============================================================
address  name        fields
=======  ==========  =============================================================
0x00     ``CTRL``    bit 0 ``COMMIT`` (write 1 to commit; reads 0)
0x04     ``FRAME``   bits 8:0 ``WIDTH``, bits 28:16 ``HEIGHT``
0x08     ``FILTER``  bits 3:0 ``SHIFT1``, bits 7:4 ``SHIFT2``, bit 8 ``EN1``, bit 9 ``EN2``
0x0C     ``STATUS``  bit 0 ``BUSY``, bit 1 ``COMMITTED``, bit 2 ``LOADED`` (read only)
=======  ==========  =============================================================

After ``presetn`` the staged fields are ``WIDTH = 256``, ``HEIGHT = 256``,
``SHIFT1 = SHIFT2 = 4``, ``EN1 = EN2 = 1``, and ``COMMITTED`` is 0.

``FRAME`` and ``FILTER`` hold the staged set, which software may write in any
order and reads back as written. Writing 1 to ``COMMIT`` starts a transfer of the
staged set to the compute domain. The commit has no effect and returns
``apb_pslverr`` when a transfer is already in progress (``BUSY``), or when the
staged set is not a legal frame (``WIDTH`` not a multiple of 8 or outside 8 to
256, ``HEIGHT`` odd or outside 8 to 4096). Writing 0 to ``COMMIT`` does nothing.
A write to ``STATUS`` returns ``apb_pslverr``.

``BUSY`` is 1 from an accepted commit, or from the start of a transfer that
serves a copy request of the compute domain, until the handshake is complete. A
copy request that waits for the first commit does not set ``BUSY``. ``COMMITTED`` is 1 once a commit has been accepted
since ``presetn``. ``LOADED`` is 1 when the compute domain holds a valid set, so
that the input may start a frame. It reads 0 for the first two ``pclk`` cycles
after ``presetn``.

Configuration transfer
----------------------

The transfer is a four-phase handshake through two-stage synchronizers. The
held copy of the set in the ``pclk`` domain has no reset, so a reset of either
domain during a transfer leaves the compute domain with either the old or the
new set, never a mix. This relies on two ``pclk`` periods being longer than
four ``clk`` periods, so ``pclk`` must stay below 66 MHz. A new set applies from the next frame that starts at the
input; frames in flight keep their own descriptors.

After ``rst_n`` alone the compute domain has no valid set. It requests a copy
of the committed set and keeps ``s_axis_tready`` low until the copy arrives. If
nothing has been committed since ``presetn``, the request waits for the first
commit, so a frame never starts with a set that software did not write.

Resets
------

=============  ================  ===========================================
reset          minimum length    what it does alone
=============  ================  ===========================================
``rst_n``      4 ``clk`` cycles  clears the compute domain: frames in flight
                                 are dropped, ``m_axis_tvalid`` and
                                 ``s_axis_tready`` fall, and the compute
                                 domain requests a fresh copy of the set
``presetn``    4 ``pclk`` cycles clears the APB registers to their reset
                                 values and ``COMMITTED`` to 0; the compute
                                 domain keeps its set and frames go on
=============  ================  ===========================================

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` is low while ``rst_n`` is low and until the set is loaded,
and an APB write or commit whose access phase falls while the APB side is in
reset has no effect. The response of a transfer is decided in its setup phase
and held in registers for the access phase, so a read set up in the first
cycle after ``presetn`` returns the reset values. Memories keep
their contents through a reset, and nothing is read from them before it is
written again.

Where requests meet
-------------------

- A commit written while a transfer is in progress returns ``apb_pslverr`` and
  has no effect, whether that transfer came from a commit or from a copy request.
- A copy request that arrives while a commit transfer is in progress is served
  by that transfer. A commit and a copy request that start in the same cycle
  make one transfer of the committed set.
- A commit in the first cycles after ``rst_n`` can meet the copy transfer, and
  then returns ``apb_pslverr``.
- A frame start and a new committed set in the same cycle: the frame takes the
  set that was loaded before that cycle.
- The two passes share the tiles in alternate slots and never meet on one
  memory: each pass reads only its own line buffer, and the row memory is
  shared in fixed cycles of the 18-cycle period.
