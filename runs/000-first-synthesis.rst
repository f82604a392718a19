First synthesis and the lane count
==================================

The first synthesis of the full-size tile, with six lanes, gave these counts
(ORFS synthesis at the slow corner, ``ABC_AREA = 1``)::

  tile   24,184 cells, 383,039 um2   (22,808 cells, 372,585 um2 without ABC's buffers)
         4,117 flops, 7 sg13g2_slgcp_1
  top    15,121 cells, 251,405 um2 of its own, plus 7 memories and 4 tiles

The tile is 20% above the estimate of 19,000 cells and well under its ceiling
of 38,000. Five lanes would come nearer the estimate, but a block would then
take two sweeps and the filter would run at half the throughput goal of
29.55 Mpixel/s, which assumes six lanes. We kept ``LANES = 6``, and the
window banks and the lanes' candidate delay lines (1,764 and 816 flops) are
where most of the excess lies.

The outlines follow from these areas, times 1.2 over the utilization targets:
a tile of 888.00 x 895.86 um and a die of 3712.32 x 1145.34 um (about 3.2:1).
The derivation is in *NLM filter physical design*.
