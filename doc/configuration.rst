Configuration registers and transfer
====================================

Two small units carry the frame settings from software to the compute clock.
``apb_regs`` is the APB register file on ``pclk``. It holds the staged set,
checks a commit and reports status. ``cfg_sync`` moves a committed set into the
``clk`` domain with a four-phase request/acknowledge handshake and keeps the
copy that the frame table reads. The register map, the reset values and the
error rules are those of *NLM filter interface*, section Registers.

Register file
-------------

Every access completes in its access phase with ``apb_pready`` at 1. The
response is decided in the setup phase and held in flops for the access phase.
These flops have no reset and load in every cycle, during the reset too,
so an access set up while ``presetn`` is low, or in the first cycle after it,
is answered from the reset values. Writes and commits act only in an access
phase with the synchronized reset high.

A commit is accepted in the access phase of a write of 1 to ``COMMIT`` when
``BUSY`` is 0 and the staged set is legal. In that cycle ``commit`` is high for
one cycle, ``cfg_sync`` captures the staged set and ``COMMITTED`` is set at the
following edge. Software may restage ``FRAME`` and ``FILTER`` at any time,
during a transfer included, because the transfer works from its own copy.

Transfer
--------

The set is 32 bits: ``WIDTH``, ``HEIGHT``, both shifts and both enables. It is
stored three times:

==============  ========  =====  =========================================
copy            clock     reset  loaded
==============  ========  =====  =========================================
staged set      ``pclk``  yes    by writes to ``FRAME`` and ``FILTER``
held copy       ``pclk``  no     when a commit is accepted
compute copy    ``clk``   no     when the synchronized request is seen
==============  ========  =====  =========================================

The held and compute copies sit behind their own clock gates, which are enabled
only in a loading cycle. The ``cfg_*`` outputs are the compute copy itself, so
they change only at the edge where a transfer lands.

The ``pclk`` side runs this state machine:

===========  ===========  ==============================================
state        ``request``  leaves when
===========  ===========  ==============================================
``IDLE``     0            a commit is accepted, or a copy is requested
                          and ``COMMITTED`` is 1
``LAUNCH``   0            after one cycle
``REQUEST``  1            the synchronized acknowledge is 1
``RELEASE``  0            the synchronized acknowledge is 0
===========  ===========  ==============================================

``BUSY`` is 1 in every state except ``IDLE``. ``LAUNCH`` holds the request back
for one ``pclk`` cycle after the held copy is loaded, which gives the path from
the held copy to the compute copy a cycle of extra margin.

The ``clk`` side has two flags. ``acknowledge`` follows the synchronized
request, and the compute copy loads in the cycle where the synchronized request
is 1 and ``acknowledge`` is still 0. The same cycle sets ``cfg_loaded``. At the
nominal clocks a commit keeps ``BUSY`` high for 7 to 9 ``pclk`` cycles, since
the four crossings resolve on edges of two clocks of unrelated phase.

Three bits cross between the domains, each through a ``sync_2ff``:

================  ========  ========  ======================================
bit               from      to        use
================  ========  ========  ======================================
``request``       ``pclk``  ``clk``   start of a transfer
``acknowledge``   ``clk``   ``pclk``  compute copy loaded
``cfg_loaded``    ``clk``   ``pclk``  ``LOADED`` and the copy request
================  ========  ========  ======================================

We use ``cfg_loaded`` as the copy request, since a compute domain that holds no
valid set is exactly one that needs a copy. The ``pclk`` side serves a request
only when ``COMMITTED`` is 1, so after both resets the compute domain waits for
the first commit. That commit then serves the request, because the compute side
takes whichever transfer comes next.

Resets
------

Each reset clears only the handshake and the control flags of its own side:
``request``, the state and ``COMMITTED`` on ``pclk``, and ``acknowledge`` and
``cfg_loaded`` on ``clk``. The staged set is reset to its values in the
interface. Neither copy is reset, so whatever the compute side loads is a whole
set from the held copy.

``rst_n`` alone clears ``cfg_loaded``. The ``pclk`` side sees the copy request
and runs a transfer of the held copy, which is the last committed set. If the
reset lands during a transfer, that transfer either completes with a reload
after the reset or ends, and a copy transfer follows. A commit that arrives
while a copy transfer runs is refused with ``BUSY``, as with any transfer.

``presetn`` alone drops ``request`` at once. If the ``clk`` side had not yet
loaded, it may still load from the held copy in the next three ``clk`` cycles,
and it then finds the new set there in full. Otherwise it keeps the old set.
The compute side keeps ``cfg_loaded``. ``LOADED`` still reads 0 for a few
``pclk`` cycles after the release, because its synchronizer is reset as well
and starts only when the reset synchronizer lets go.

The held copy must not change while the ``clk`` side can still sample it.
After ``presetn`` the earliest change is a commit in the first cycle out of
reset, two ``pclk`` edges after the release of the first reset stage. The
``clk`` side stops sampling at most three ``clk`` cycles after the request
falls, and a stale acknowledge is gone after four. The design therefore needs

    2 x Tpclk > 4 x Tclk

which holds with 40 ns against 30.1 ns at 50 MHz and 133 MHz. The same bound
covers ``rst_n`` during a transfer. Note that a faster ``pclk`` breaks this.
Above about 66 MHz the ``pclk`` side would need a wait after ``presetn`` before
it accepts a commit. In the normal flow the ``pclk`` side leaves ``RELEASE``
only after the ``clk`` side has dropped its acknowledge, so no clock ratio is
involved there.

Neither unit counts reset cycles. Both resets are asserted asynchronously and
released by a two-stage ``reset_sync``, which holds the internal reset low for
at least one more full cycle. One cycle of its own clock is therefore enough
for each raw reset (20 ns for ``presetn``, 7.5 ns for ``rst_n``). The four
cycles in the interface are a safe margin for these units, not a need.

Clock gates and scan
--------------------

Both units keep the port lists used by ``nlm_top``, which carry no ``scan_en``.
The test enable of both clock gates is therefore tied to 0, and the 64 gated
flops shift only while their functional enable is high. A ``scan_en`` input on
``cfg_sync`` that drives both gates must be added before the scan chains are
stitched.

Timing constraints
------------------

The crossings between ``pclk`` and ``clk`` must be bounded rather than cut, so
the two clocks must not be made asynchronous clock groups without
``-allow_paths``. The top constraints need:

- ``set_max_delay -ignore_clock_latency`` of one period of the receiving clock
  into each ``sync_2ff`` first stage.
- ``set_max_delay -ignore_clock_latency`` of one ``clk`` period (7.518 ns) from
  the held copy to the compute copy. The data is stable at least one ``pclk``
  cycle and two ``clk`` cycles before it is sampled, so this is conservative.
- ``set_false_path -hold`` between the two clocks.

Verification
------------

The unit testbench runs both units with the kit clock gate model and a
``reset_sync`` on each reset, at 20 ns and 7.518 ns. A monitor on the ``clk``
side checks in every cycle that the compute copy changes only after a load and
that every load brings a set accepted by a commit. Every raw reset in the bench
is one cycle of its own clock.

========================================================  ==================
case                                                      result
========================================================  ==================
reset values, readback, reserved bits, ``CTRL`` reads 0   pass
unmapped addresses and ``STATUS`` writes give an error    pass
11 illegal sets refused without effect                    pass
commit lands, ``BUSY`` and ``LOADED`` as expected         pass
commit while busy, restaging while busy                   pass
no commit since ``presetn``: copy request waits           pass
``rst_n`` alone: copy transfer and reload                 pass
commit during a copy transfer refused                     pass
``presetn`` in each of 12 cycles of a transfer,           pass, old set kept
at 4 phases each                                          9, new set 39
``rst_n`` in each of 12 cycles of a transfer              pass
both resets together during a transfer                    pass
first access after ``presetn``, ``rst_n`` and both        pass
========================================================  ==================

The testbench does not model metastability, so a synchronizer always resolves
at the edge in simulation. The case where a first stage resolves to the old
value is covered by the cycle counts above, not by simulation.
