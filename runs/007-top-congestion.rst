Top: global route along the strip
=================================

The top had not been routed before. To find its routing problems before the
tile was routed, a trial copy of the flow took the top from synthesis to
global route on views written from the tile after its clock tree (placement
parasitics), in a build folder of its own.

First trial, with the settings of the placed top (growth factor 1.2, strip of
28 rows, Metal2/3/4/5 derated by 0.65/0.5/0.15/0.15, memory stripes every
12 um): the router ran its 50 extra rounds, disabled the clock nets'
non-default rules and started again. A short run with five rounds and
``-allow_congestion`` gave 11,495 congested gcells, about 3,600 in the strip
and most of the rest on gcells of zero capacity over the tiles and memories,
where the router had pushed wires it could not place. All lay west of
x = 2,400 um.

Diagnosis: the strip's long nets cross any vertical cut 350 to 475 times
(count of nets whose pins span the cut), while the strip's horizontal tracks
(Metal3 at half its tracks, Metal5) and Metal5 over the memory row, where the
memory grid's Metal5 stripes took two thirds of the tracks, give about 420.
The tiles block Metal2 to Metal5 over their whole area.

Fixes, all in ``flow/nlm_top``: the growth factor 1.5 (38 strip rows, die
3712.32 x 1183.14 um, which also brings the strip's utilization toward its
52% target), Metal3 derated by 0.3, and memory stripes every 30 um. Second
trial::

  Metal2    71206   29480   41.40%   0 /  1 / 10
  Metal4   173910   21821   12.55%   0 /  1 /  9
  Total   643024  200289   31.15%   0 /  2 / 19

All 19 lay in the west margin beside ``u_tile0``'s pins (x 14 to 43 um,
y 331 to 353 um), where the feeder's wires run up to the pins. With Metal2
derated by 0.5 and Metal4 by 0.1, the third trial routed with no overflow::

  Metal2   101141   35669   35.27%   0 /  0 /  0
  Metal3   181356   82230   45.34%   0 /  0 /  0
  Metal5   216552   63455   29.30%   0 /  0 /  0
  Total    688376  196413   28.53%   0 /  0 /  0

The third trial was stopped in repair once the overflow was known, so its
timing at global route was not recorded. Setup after its placement and tree
was met (+0.165 ns after repair at the tree, slow corner, placement
estimates).
