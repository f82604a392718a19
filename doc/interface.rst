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
``s_axis_tlast``       in    1      input row end, checked inside a frame (release 1.2)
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
``rst_n``              in    1      reset from the top, synchronized again inside.
                                    A block may start (beat 0 on ``col_in``) from
                                    the cycle after the second rising ``clk`` edge
                                    with ``rst_n`` high, or with ``test_mode`` at 1
                                    in the cycle in which it rises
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
0x0C     ``STATUS``  bit 0 ``BUSY``, bit 1 ``COMMITTED``, bit 2 ``LOADED`` (read only),
                     bit 3 ``FORMAT_ERROR`` (write 1 to clear, release 1.2)
=======  ==========  =============================================================

After ``presetn`` the staged fields are ``WIDTH = 256``, ``HEIGHT = 256``,
``SHIFT1 = SHIFT2 = 4``, ``EN1 = EN2 = 1``, and ``COMMITTED`` is 0.

``FRAME`` and ``FILTER`` hold the staged set, which software may write in any
order and reads back as written. Writing 1 to ``COMMIT`` starts a transfer of the
staged set to the compute domain. The commit has no effect and returns
``apb_pslverr`` when a transfer is already in progress (``BUSY``), or when the
staged set is not a legal frame (``WIDTH`` not a multiple of 8 or outside 8 to
256, ``HEIGHT`` odd or outside 8 to 4096). Writing 0 to ``COMMIT`` does nothing.
A write to ``STATUS`` with bit 3 set clears ``FORMAT_ERROR`` and returns no
error. Any other write to ``STATUS`` returns ``apb_pslverr`` and has no
effect. Release 1.1 has no ``FORMAT_ERROR``: bit 3 reads 0 there and every
write to ``STATUS`` returns ``apb_pslverr``.

``BUSY`` is 1 from an accepted commit, or from the start of a transfer that
serves a copy request of the compute domain, until the handshake is complete. A
copy request that waits for the first commit does not set ``BUSY``. ``COMMITTED`` is 1 once a commit has been accepted
since ``presetn``. ``LOADED`` is 1 when the compute domain holds a valid set, so
that the input may start a frame. It reads 0 for the first three ``pclk`` cycles
after ``presetn``. ``FORMAT_ERROR`` is described below.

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

Format error report
-------------------

From release 1.2, ``FORMAT_ERROR`` tells software that a frame did not have
the row length of its descriptor. The input still counts every frame by its
descriptor, so such a frame takes exactly ``H * W / 8`` beats as before and
comes out sheared, and the output stays bit-exact with the model.

Each beat of a frame, its first one included, is judged against the frame's
own ``WIDTH``. A beat breaks the format when

- ``s_axis_tlast`` is 1 and the beat is not the last of its row, or
  ``s_axis_tlast`` is 0 and the beat is the last of its row (beat ``W/8 - 1``
  of each row), or
- ``s_axis_tuser`` is 1 and the beat is not the first of the frame.

Beats between frames, which are dropped, are not judged. A break in any beat
sets ``FORMAT_ERROR``, and a frame may set it more than once. Two examples,
with beats counted from the frame's first beat:

=====  ============  ================  =======================================
``W``  beat          tuser, tlast      judged
=====  ============  ================  =======================================
8      0             1, 1              correct (every beat ends a row)
8      1 to 7        0, 1              correct
8      3             0, 0              break: row 3 ends without ``tlast``
8      5             1, 1              break: ``tuser`` inside the frame
256    0             1, 0              correct
256    0             1, 1              break: ``tlast`` on the first beat
256    31            0, 1              correct (last beat of row 0)
256    30 then 31    0, 1 then 0, 0    two breaks, one report or two
256    32            1, 0              break: ``tuser`` on row 1's first beat
=====  ============  ================  =======================================

The check runs in the ``clk`` domain and the flag is held in the ``pclk``
domain, so each break crosses as an event through a four-phase handshake.
On the ``clk`` side a report flop rises on a break while the returned
acknowledge is low, and falls once the acknowledge is high. A break found
while the handshake is busy (report or acknowledge high) is kept in a pending
flop, which raises the report again once the acknowledge has fallen. On the
``pclk`` side the report passes a two-stage synchronizer, and an acknowledge
flop follows it. A synchronized report that is high while the acknowledge is
still low sets ``FORMAT_ERROR``. The acknowledge returns to ``clk`` through a
second two-stage synchronizer.

Timing is counted from the ``clk`` edge that accepts the beat, with
``T_p`` and ``T_c`` the two periods (20 ns and 7.518 ns). With the handshake
idle, the flag is set on the third ``pclk`` edge after that edge, or the
fourth when the synchronizer resolves late. It is never set less than
``2 T_p`` after the beat, so a clear whose access phase ends within that time
does not remove it. A break that waits in the pending flop is reported once
the handshake under way has ended. Either way, the flag is set no later than
``12 T_p + 8 T_c`` (300 ns at the nominal clocks) after the beat. In
simulation, where each synchronizer resolves at its first edge, the bounds
are the third edge and ``9 T_p + 6 T_c``.

One handshake, from a report rising to the ``clk`` side being idle again,
takes four synchronizer crossings, about ``6 T_p + 6 T_c`` (165 ns, about
eight ``pclk`` cycles). Breaks closer together than that can merge into one
setting of the flag, which the sticky flag allows. No break is lost to a
merge: every break that is not cut by a reset sets the flag at some edge after
its beat.

The windows in which a break may be lost or the outcome is free:

================================  =============================================
event                             outcome
================================  =============================================
write 1 to bit 3, flag set in     the flag stays set
the same ``pclk`` cycle
write 1 to bit 3 from ``2 T_p``   the flag may read 0 or 1 afterwards, and
after a break until the bound     reads 1 once any later break has been
above                             reported
``rst_n`` falls less than the     the break may be lost, since ``rst_n``
bound above after a break         clears the report and pending flops; its
                                  frame is cut by the reset anyway
``presetn`` falls less than the   the break may be lost: the report can rise
bound above after a break, or     and be acknowledged while the ``pclk`` side
the break's beat is accepted on   is held in reset, because ``presetn`` forces
the first three ``clk`` edges     the acknowledge high
after ``presetn`` falls
break accepted later while        kept pending, and the flag is set within
``presetn`` is low                ``12 T_p + 8 T_c`` after ``presetn`` rises
================================  =============================================

Outside these windows the outcome is the one stated: the flag is set by
every break and cleared only by a write of 1 to bit 3 or by ``presetn``.
``rst_n`` alone leaves ``FORMAT_ERROR`` as it is. ``presetn`` clears it, and
a read set up in the first cycle after ``presetn`` returns 0 for it, like the
other reset values. Both resets together clear the flag and the handshake.

The two crossings are bounded like the configuration handshake's:

=============================================  ============  ================
path                                           bound         hold
=============================================  ============  ================
report into ``u_apb_regs.u_report_sync``       pclk period   not checked
first stage
acknowledge into ``u_stream_in.u_seen_sync``   clk period    not checked
first stage
=============================================  ============  ================

Each is ``set_max_delay -ignore_clock_latency`` of one period of the
synchronizer's own clock, with ``set_false_path -hold``, so that the cycle
counts above hold in the layout.

Resets
------

=============  =================  ===========================================
reset          minimum length     what it does alone
=============  =================  ===========================================
``rst_n``      4 ``clk`` cycles   clears the compute domain: frames in flight
                                  are dropped, ``m_axis_tvalid`` and
                                  ``s_axis_tready`` fall, and the compute
                                  domain requests a fresh copy of the set
``presetn``    4 ``pclk`` cycles  clears the APB registers to their reset
                                  values and ``COMMITTED`` and ``FORMAT_ERROR``
                                  to 0; the compute domain keeps its set and
                                  frames go on
=============  =================  ===========================================

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` is low while ``rst_n`` is low and until the set is loaded,
and an APB write or commit whose access phase falls while the APB side is in
reset has no effect. The response of a transfer is decided in its setup phase
and held in registers for the access phase. An access set up while
``presetn`` is low, or in the first cycle after it, is answered from the reset
values. A read returns them, and an access that would return ``apb_pslverr``
outside reset returns it. Memories keep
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
- A write of 1 to ``FORMAT_ERROR`` and a new break reaching the flag in the
  same ``pclk`` cycle: the flag stays set. Breaks that meet the report
  handshake wait in the pending flop, and merge with one another there.
- A break and ``rst_n`` or ``presetn``: see the windows under *Format error
  report*.
