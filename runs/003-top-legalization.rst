Top: cells over the tiles
=========================

With the changed RTL, the top's detailed placement failed on one register,
and once that was mended, the stage after the tree failed on a delay buffer
of the tree::

  [INFO DPL-0035]  u_normalizer.divisor\[28\]$_DFF_P_
  [ERROR DPL-0036] Detailed placement failed.

  [INFO DPL-0035]  delaybuf_785_clk
  [ERROR DPL-0036] Detailed placement failed.

Global placement and the tree builder can leave a cell over a tile, where the
rows are cut. The tiles are 237 rows tall, and the legalizer looks only
100 rows and 500 sites away by default, so it finds no free row.

Every ``detailed_placement`` from the placement stage on now allows
1000 um in both directions. In the tile no cell moved more than 21.6 um, so
the limit changes nothing there, and the placed tile's setup slack stayed at
+0.24 ns.

The second failure showed up only at the tree, so any new kind of buffer
dropped over a tile, at global route for instance, meets the same limit.
