Top: strip rows on the wider die
================================

With the tile grown to 964.80 um (record 010), the top's die widened to
4019.52 um, and the area rule with the growth factor of 1.5 gave the logic
strip only 32 rows (it had 38 on the 3712.32 um die of record 007). The
clock tree stage ran (commit 2b2ee08), and global route then ran 125 extra
rounds in three passes with the overflow not falling, and was stopped::

  logic 245893 um2, free area 710871 um2 for 709307 needed, strip of 32 rows, core 4000.32 x 1220.94 um
  [INFO GRT-0102] Start extra iteration 37/50   (third pass)

The wider die adds free area beside the memories and tiles, which the area
rule counts, but the buses along the strip still need the strip's tracks.
The factor is now 1.75, which gives 40 rows (die 4019.52 x 1266.30 um); the
strip's height is set by its horizontal routing as much as by its area.

The same run's tree showed the cost of the wider die on the clock: the top's
leaves spread from 3.48 to 4.21 ns before balancing, and leaf balancing took
1,918 buffers in three rounds to bring them to 4.03 to 4.21 ns, with six
buffers ahead of the tile trunk.
