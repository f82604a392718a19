Top: scan outputs driven twice
==============================

In the synthesized top, ``u_tile3`` drives ``scan_out[3:0]`` directly, on nets
that bear the ports' names. The scan stage starts each clk chain's top
segment on that net and moves the port to the chain's last flop, so the old
net keeps the port's name without the port. Repair then puts buffers on it.
``write_verilog`` writes that net under the port's name, and the netlist of
the placed top drove each of the four ports twice::

  58598:    .X(\scan_out[0]9685 ));
  85282:    .X(scan_out[0]));
  85449: assign scan_out[0] = \scan_out[0]9685 ;

``stitch_chain`` in ``flow/scan_chains.tcl`` now renames such a net to
``<port>_link`` when it takes the port away.

=================  ============  ============
drivers            before        after
=================  ============  ============
``scan_out[0]``    2             1
``scan_out[1]``    2             1
``scan_out[2]``    2             1
``scan_out[3]``    2             1
``scan_out[4]``    1             1
=================  ============  ============

The drivers were counted in the netlist written from ``8_detail_place.odb``.
The chains were not simulated through the tiles after the change.
