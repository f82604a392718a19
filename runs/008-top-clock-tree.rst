Top: clock trunk to the tiles and leaf balancing
================================================

On the trial flow of record 007, the stock tree builder put the tiles' clock
pins and the 17 clock gates on its macro tree and the top's registers on a
register tree with a buffer every 100 um::

  [INFO CTS-0011]  Clock net "clk" for macros has 21 sinks.
  [INFO CTS-0099]  Sinks 1861
  [INFO CTS-0102]  Path depth 16 - 17
  1.02  network latency u_line1.g_memory[2].u_sram.u_macro/A_CLK
  4.50  network latency capture[41]$_DFF_P_/CLK

The top's registers came at 4.25 to 4.5 ns and the tiles' pins at 2.02 ns,
so the tiles' registers (1.59 ns later, by the views of the tile after its
tree) were about 0.8 ns ahead of the top's, with the insertion delay close to
its 4.6 ns limit.

Changes: 200 um between the tree's buffers (the registers' mean arrival fell
to 3.17 ns); the tile pins off the tree builder's list and on a trunk of
their own, the same shape to each pin. A first version that fed each pin
from the nearest node of the register tree left the pins 0.6 ns apart
(1.52 to 2.11 ns), since no node of the right arrival lay near the east
tiles. The trunk gave::

  top registers: 2934, mean arrival 3.173 ns; tile insertion 1.587 ns
  0 buffers ahead: tile clk pins 1.973 1.976 1.979 1.983 ns, tile registers at about 3.569 ns

The top's own registers still spread from 2.79 to 3.68 ns. The late ones,
169 of the 191 after 3.3 ns, stand in the west margin beside ``u_tile0``'s
pins (x under 200 um, y 500 to 1,100 um), reached by long branches. Leaf
balancing now pads each early leaf of the register tree with
``sg13g2_buf_2`` stages up to the later of the leaves' 95th percentile and
the tiles' registers. On the trial's database alone::

  240 leaves, mean arrival 2.857 to 3.425 ns, target 3.299 ns (95th percentile)
  220 leaves padded with 695 buffers: mean arrival 3.150 to 3.425 ns

A first version counted ``pclk``'s leaves and the leaves that feed the
clock gates, whose arrivals (1.67 to 2.46 ns) are not registers'; both are
now left out. The trunk and the balancing together were first run in the
top's full flow (record 010).
