Tile: hold at the ports after the clock tree
============================================

After the tree and the SDC read again, ``repair_timing`` found hold misses
and added nothing::

  [INFO RSZ-0046] Found 251 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -0.021 |  -0.806 | column_data[6]$_DFF_P_/D
      final |       0 |       0 |            0 |    +0.1% |  -0.016 |  -0.590 | chain_out_data[35]
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Every such endpoint is on a port path. An east output register whose leaf
comes out early (0.72 ns against a mean of 0.77 ns at the fast corner) drives
its port through one port buffer, and the -0.15 ns output delay then wants
0.20 ns after the mean. A west input register on a late leaf (0.93 ns) misses
against the 0.10 ns input delay in the same way. The resizer does not buffer
these paths.

The clock tree stage now puts an ``sg13g2_dlygate4sd1_1`` ahead of the port
buffer of each output that misses hold by the margin (0.05 ns), and ahead of
the register that each such input reaches, wherever setup has at least
0.5 ns there. A first version that inserted while it walked the timing paths
crashed OpenROAD (signal 11 in ``sta::Path::vertex``), so the pins are now
gathered first.

=======================  ===========  ===========
after the tree           before       after
=======================  ===========  ===========
hold WNS (fast)          -0.021 ns    +0.04 ns
hold TNS                 -0.806 ns    0
setup WNS (slow)         +0.22 ns     +0.04 ns
delay cells              0            217
=======================  ===========  ===========

The setup slack that the cells cost is won back by repair at global route.
The figures are on placement parasitics, and hold was not checked at the top
across the tile's edge.
