Tile: second routed run, grown to its utilization target
=========================================================

The tile with the fixes of record 009 and the growth factor at 1.42 (commit
2b2ee08; die 964.80 x 971.46 um), from synthesis to its views in about
30 minutes on 4 and 8 threads. At 1.2 the clock tree stage and global route
took over 40 minutes, most of it in repair on a crowded tile; here global
route took one minute::

  clock fanout splits: 2
  delay cells for port hold: 351
  overflow 0, wns +0.016, hold -0.019 (global route, estimates)
  router violations 0, antenna violations 0

``signoff run signoff/nlm_tile.toml -j 6 --record --out
build/signoff/nlm_tile`` (26 minutes, beside other runs)::

  FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: column_data[17] on Metal3 at u_bank_one.columns[773]$_DFF_P_/D (ratio 274.53, at most 200.00)
  FAIL  slack        40 of 42 items passed
        fail output_hold/func/fast_1p32V_m40C: -0.033052 ns (at least 0), chain_out_data[39]$_DFF_P_/Q to chain_out_data[39]; 1 of 232 endpoints miss
        fail output_hold/shift/fast_1p32V_m40C: -0.033054 ns (at least 0)
  SIGNOFF FAIL nlm_tile (not signed off): 25 passed; failed: antenna, slack

The electrical check now passes (``scan_en`` buffered, no fanout over 8), and
so does recovery in ``shift``.

=====================================  ==============  ==============
sign-off figure                        run of 009      this run
=====================================  ==============  ==============
setup, func, slow                      +0.237 ns       +0.018 ns
hold, func, fast                       +0.010 ns       -0.033 ns
recovery, shift, slow                  -1.885 ns       met
slew misses (scan enables)             4,125           0
utilization                            68.0%           58.4%
cell area                              526,334 um2     533,435 um2
clock skew / latency (slow)            0.20 / 1.58 ns  0.20 / 1.57 ns
IR drop                                0.07%           0.07%
power                                  44.5 mW         44.5 mW
DRC                                    0               0
=====================================  ==============  ==============

Diagnosis of what is left:

* ``chain_out_data[39]``: its register is clocked 40 ps ahead of the mean
  arrival that the output budget counts from, and its path to the port is one
  buffer. The clock tree stage skips a port delay cell where setup has less
  than 0.5 ns, and this port had less. A delay cell of about 0.05 ns fits in
  its setup slack; it wants an ECO on the routed tile.
* ``column_data[17]``: a Metal3 wire to one flop's D pin, ratio 274.5, which
  OpenROAD's own check and the router's repair passed. It wants a diode by
  ECO, or a larger ratio margin in the repair.
* Utilization 58.4% against 58%: the factor wants to be about 1.43.

Both misses stand in ``signoff/pending``. Neither was fixed in this session,
because a change to the tile changes its views, and the top was already
being built on them.
