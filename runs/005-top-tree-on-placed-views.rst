Top: a clock tree on the placed tile's views
============================================

To find the top's problems early, we took the top through its clock tree on
the tile views that were still in the build, those of the placed tile with
ideal clocks. The tree builder then balanced the register tree against the
tiles' clock pins and strung delay buffers in front of it::

  [INFO CTS-0033] Balancing latency for clock clk
  [INFO CTS-0036]  inserted 982 delay buffers
  9_cts_before_repair.txt: wns -27.054 tns -5145.586

The placed tile's Liberty gives its clock pin a ``max_clock_tree_path`` of
10.78 ns (rise) and 8.82 ns (fall) against a ``min_clock_tree_path`` of zero,
and the tree builder matches the top's registers to the latest of these. The
figure has no meaning before the tile's own tree exists, so the run was
stopped there, and the top waits for the routed tile's views, in which the
tile's tree is built and propagated.

Two things were learned all the same. The memory branch hook ran as intended
(the macro tree held only the tiles), and the detailed placement after the
tree needed the wider displacement limit of the previous record. The
utilization with the tiles and memories counted was 95%.

Not run: the top's repair, global and detailed route on any views. The
balanced trunk to the four tile clock pins was not built.
