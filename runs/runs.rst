Runs
====

One row per run that reached a stage. Setup (WNS, TNS) is at the slow corner
and hold at the fast corner: on placement parasitics up to the tree, on
global-route parasitics after it, on OpenROAD's own extraction in the final
stage, and as the sign-off command measured them in its rows (``signoff``).
Cell area is that of standard cells, without the tiles and memories. A dash
means that the stage does not give the figure or that it was not read.

======  ======================  =========  =========  ========  ========  =====  =====  ==========  ==========  =======
level   stage reached           WNS (ns)   TNS (ns)   hold      overflow  DRC    util   cells um2   date        commit
======  ======================  =========  =========  ========  ========  =====  =====  ==========  ==========  =======
tile    8_detail_place          +0.24      0          -0.02     --        --     62%    477,488     2026-12-24  0c6a7a9
tile    9_cts                   +0.04      0          +0.04     --        --     68%    526,087     2026-12-24  0c6a7a9
tile    10_global_route         -0.49      -1.24      +0.006    0         --     68%    526,087     2026-12-24  0c6a7a9
top     8_detail_place          -0.25      -0.25      -0.47     --        --     --     328,800     2026-12-24  0c6a7a9
top     9_cts (stopped)         -27.05     -5145.6    -13.87    --        --     --     --          2026-12-24  0c6a7a9
tile    10_global_route         +0.115     0          +0.006    0         --     68%    --          2026-12-24  9f36e45
tile    12_final                +0.39      0          -0.02     --        0      68%    --          2026-12-24  3c25173
tile    signoff (FAIL, 009)     +0.237     0          +0.010    --        0      68.0%  526,334     2026-12-24  3c25173
top     10_global_route, trial  --         --         --        0         --     --     --          2026-12-24  40c5298
top     9_cts                   -0.584     -2.49      --        --        --     --     --          2026-12-24  c3f7a54
top     10_global_route         -0.081     -0.08      +0.045    0         --     --     --          2026-12-24  c3f7a54
top     12_final                +1.72      0          -0.15     --        0      --     --          2026-12-25  c3f7a54
tile    10_global_route         +0.016     0          -0.019    0         --     --     --          2026-12-25  2b2ee08
tile    12_final                +0.38      0          -0.07     --        0      --     --          2026-12-25  2b2ee08
tile    signoff (FAIL, 010)     +0.018     0          -0.033    --        0      58.4%  533,435     2026-12-25  2b2ee08
top     10_global_route (stop)  --         --         --        >0        --     --     --          2026-12-25  2b2ee08
top     10_global_route (fail)  --         --         --        8         --     --     --          2026-12-25  a117290
top     9_cts                   -0.356     -1.72      --        --        --     --     --          2026-12-25  8029404
top     10_global_route         +0.015     0          +0.050    0         --     --     --          2026-12-25  8029404
top     11_detail_route         --         --         --        --        0      --     --          2026-12-25  8029404
top     signoff (FAIL, 013)     -0.892     -27.89     +0.022    --        --     48.8%  405,778     2026-12-25  8029404
tile    12_eco                  -0.002     -0.004     +0.059    --        0      --     --          2026-12-25  c5612e2
tile    signoff (PASS, 014)     +0.177     0          +0.049    --        0      58.0%  534,593     2026-12-25  c5612e2
top     9_cts                   +0.114     0          --        --        --     --     --          2026-12-25  c5612e2
top     10_global_route (stop)  -1.464     --         --        0         --     --     --          2026-12-25  370c12d
top     10_global_route         -1.031     -2.34      --        0         --     --     --          2026-12-25  fb2440c
top     12_eco, first           -1.056     -13.86     +0.049    0         0      --     --          2026-12-25  17ada49
top     12_eco (fail)           --         --         --        37        --     --     --          2026-12-25  1f7b3af
top     12_eco (stopped)        --         --         --        679       --     --     --          2026-12-25  e5507b9
top     12_eco, trial           -1.076     -18.95     +0.043    0         0      --     --          2026-12-25  scratch
top     signoff (OPEN, 017)     -1.056     -9.49      +0.049    --        0      45.0%  376,878     2026-12-25  17ada49
top     10_global_route, trial  +0.112     0          +0.050    0         --     --     --          2026-12-25  c64f5d2
tile    12_eco, trial           +0.027     0          +0.052    --        0      --     --          2026-12-25  c64f5d2
tile    signoff (FAIL), trial   -0.012     --         +0.046    --        0      --     --          2026-12-25  c64f5d2
tile    12_eco, trial           +0.105     0          +0.049    --        0      --     --          2026-12-25  b7101dc
tile    signoff (trial)         +0.076     0          +0.047    --        --     --     --          2026-12-25  b7101dc
top     10_global_route, trial  +0.116     0          +0.045    0         --     --     --          2026-12-25  b7101dc
top     12_eco, trial           +0.048     0          +0.046    0         0      --     --          2026-12-25  b7101dc
top     signoff (stopped)       +0.048     0          +0.046    --        --     --     --          2026-12-25  b7101dc
top     12_eco, trial           -0.109     -0.98      +0.041    0         0      --     --          2026-12-25  scratch
top     12_eco, trial           +0.058     0          +0.047    0         0      --     --          2026-12-25  7c1955d
tile    12_eco, release         +0.105     0          +0.049    --        0      --     --          2026-12-25  b8c1066
tile    signoff (PASS, 019)     +0.076     0          +0.047    --        0      57.9%  533,620     2026-12-25  b8c1066
top     10_global_route, rel.   +0.116     0          +0.050    0         --     --     --          2026-12-25  b8c1066
top     12_eco, release         +0.126     0          +0.050    0         0      --     --          2026-12-25  b8c1066
top     signoff (PASS, 019)     +0.194     0          +0.050    --        0      45.7%  383,125     2026-12-25  b8c1066
tile    release (PASS, 019)     +0.076     0          +0.047    --        0      57.9%  533,620     2026-12-25  b8c1066
top     release (PASS, 019)     +0.194     0          +0.050    --        0      45.7%  383,125     2026-12-25  b8c1066
top     10_global_route, trial  +0.142     0          +0.052    0         --     --     --          2026-12-25  361c443
top     10_global_route, trial  +0.111     0          +0.051    0         --     --     --          2026-12-25  361c443
top     13_final, trial         +0.009     0          +0.052    --        0      --     --          2026-12-25  2fa9d6a
tile    10_global_route, rel.   +0.104     0          +0.058    0         --     --     --          2026-12-25  2fa9d6a
tile    13_final, release       +0.105     0          +0.049    --        0      --     --          2026-12-25  2fa9d6a
tile    signoff (PASS, 020)     +0.076     0          +0.047    --        0      57.9%  533,620     2026-12-25  2fa9d6a
top     10_global_route, rel.   +0.112     0          +0.050    0         --     --     --          2026-12-25  2fa9d6a
top     13_final, release       +0.009     0          +0.052    --        0      --     --          2026-12-25  2fa9d6a
top     signoff (PASS, 020)     +0.009     0          +0.052    --        0      46.6%  390,205     2026-12-25  2fa9d6a
eco     final, trial            +0.078     0          --        --        0      --     --          2026-12-26  7a88132
eco     signoff (FAIL, trial)   -0.007     --         --        --        --     --     --          2026-12-26  7a88132
tile    signoff (PASS, 021)     +0.076     0          +0.047    --        0      57.9%  533,620     2026-12-26  3ff91b8
top     signoff (PASS, 021)     +0.009     0          +0.052    --        0      46.6%  390,205     2026-12-26  3ff91b8
eco     final, release          +0.164     0          +0.055    --        0      --     --          2026-12-26  3ff91b8
eco     signoff (PASS, 021)     +0.079     0          +0.055    --        0      46.7%  391,468     2026-12-26  3ff91b8
tile    signoff (trial, 022)    +0.076     0          +0.047    --        0      57.9%  533,620     2026-12-26  a1f6b83
spares  final, trial            +0.164     0          +0.051    --        0      --     --          2026-12-26  ce20a71
spares  signoff (trial, 022)    +0.078     0          +0.051    --        0      47.9%  401,202     2026-12-26  ce20a71
tile    signoff (PASS, 023)     +0.076     0          +0.047    --        0      57.9%  533,620     2026-12-26  030ad61
eco     final, release 1.3 run  +0.164     0          +0.055    --        0      --     --          2026-12-26  030ad61
spares  final, release          +0.164     0          +0.051    --        0      --     --          2026-12-26  030ad61
spares  signoff (PASS, 023)     +0.078     0          +0.051    --        0      47.9%  401,202     2026-12-26  030ad61
tile    signoff (PASS, 026)     +0.076     0          +0.047    --        0      57.9%  533,620     2026-12-27  6ec812e
top     9_cts (fail, 026)       --         --         --        --        --     --     --          2026-12-27  ae73797
top     8_detail_place          +0.22      0          -0.32     --        --     --     --          2026-12-27  6b19f95
top     9_cts                   +0.12      0          +0.05     --        --     --     --          2026-12-27  6b19f95
top     10_global_route         +0.109     0          +0.050    0         --     --     --          2026-12-27  6b19f95
top     12_eco                  +0.025     0          +0.066    --        0      --     --          2026-12-27  6b19f95
top     signoff, slack only     +0.025     0          +0.066    --        --     --     --          2026-12-27  bd644b4
spares  spares (fail, 026)      --         --         --        --        --     --     --          2026-12-27  bd644b4
spares  final                   +0.015     0          +0.063    --        0      --     --          2026-12-27  46d1843
spares  signoff (PASS, 026)     +0.015     0          +0.063    --        0      48.3%  404,631     2026-12-27  46d1843
tile    signoff (PASS, 027)     +0.076     0          +0.047    --        0      57.9%  533,620     2026-12-27  7580ed6
top     12_eco, release 1.4     +0.025     0          +0.066    --        0      --     --          2026-12-27  7580ed6
top     signoff, slack only     +0.025     0          +0.066    --        --     --     --          2026-12-27  7580ed6
spares  final, release 1.4      +0.015     0          +0.063    --        0      --     --          2026-12-27  7580ed6
spares  signoff (PASS, 027)     +0.015     0          +0.063    --        0      48.3%  404,631     2026-12-27  7580ed6
tile    release (PASS, 027)     +0.076     0          +0.047    --        0      57.9%  533,620     2026-12-27  7580ed6
spares  release (PASS, 027)     +0.015     0          +0.063    --        0      48.3%  404,631     2026-12-27  7580ed6
======  ======================  =========  =========  ========  ========  =====  =====  ==========  ==========  =======

The first tile's 10_global_route row of 2026-12-24 is before repair; its
second row is after it. The last top row's hold is the flat figure at the
fast corner (``scripts/hier/flat_timing.tcl``), its setup sign-off's, and its
utilization that of ``scripts/hier/utilization.tcl``. The top rows of c3f7a54 are its first full run,
on the views of the first routed tile (888.00 um), and record 011 gives its
sign-off run. The last two top rows are the grown tile's top: at a growth
factor of 1.5 global route did not converge (record 012), and at 1.75 with
Metal2 derated by 0.5 it ended with 8 gcells over. Trial rows ran the
committed flow in a second checkout with a build folder of its own. The top's ECO rows after record 014 are the attempts of
record 016 (the overflow column gives the ECO's new global route), and its
trial row ran in a scratch folder with the flow of that time; the sign-off
row of record 017 is on the first of them. The rows of record 018 are its
trials: the top's start from the floorplan of record 017's top on the tile
of record 014, the tile's from a clean build; the scratch row is the one
round with 20% margins and memory input buffers, and the tile's trial
sign-off of b7101dc lacked the synthesized netlist, so only its timing
figures count. The release rows of record 019 ran in a clean clone of
714d75b, whose flow files are those of b8c1066, where its sign-off steps ran.
The trial rows of record 020 ran in the working checkout on the tile of the
same flow: the first two reached global route, the first on the working
files of commit 361c443 before ``test_mode``'s repair was added, the second
on 361c443 (the views' slew bound met at every tile pin but ``test_mode``), the
third is the top of 2fa9d6a, which the release rows then repeated to the
figure. The release rows of record 020 ran in a clean clone of 2fa9d6a.
The ``eco`` rows are release 1.2's ECO on release 1.1's routed top (record
021): its ``final`` rows give OpenROAD's own extraction after the ECO, the
trial rows ran in a second checkout on the ECO of 7a88132, and the release
rows of record 021 ran in a clean clone of 3ff91b8. The ``spares`` rows are
release 1.3's top with spares on release 1.2's top (record 022), and the
trial rows of record 022 ran in the working checkout on release 1.2's
databases, without recording, so their only failed check was ``record``.
The rows of record 023 are release 1.3's run in a clean clone of 030ad61,
and those of record 027 release 1.4's in a clean clone of 7580ed6.

RTL freeze
----------

The RTL is frozen from commit 28205ba on: ``rtl/`` as of that commit is the
design that the back end and sign-off runs take. The last change before the
freeze made ``s_axis_tready`` come from flops alone (record 006). From now
on an RTL change needs a reason from a report, a review or a failing test,
named in its commit and in a record here. Two changes followed, both in
record 015: the scheduler's last-block flags held low while their pass has
no live frame (the four-state check, 8683772), and the tile's assertions
waiting for its reset input (gate-level simulation from a random start,
a96f7eb; assertions are not synthesized).

Records:

* 000: first synthesis and the lane count
* 001: tile, a budget for ``tile_id``
* 002: tile, hold at the ports after the clock tree
* 003: top, cells over the tiles
* 004: top, scan outputs driven twice
* 005: top, a clock tree on the placed tile's views
* 006: top, a TREADY from flops (the last RTL change)
* 007: top, global route along the strip
* 008: top, clock trunk to the tiles and leaf balancing
* 009: tile, first routed run and first whole sign-off run
* 010: tile, second routed run, grown to its utilization target
* 011: top, first routed run and sign-off run, on the first tile
* 012: top, strip rows on the wider die
* 013: top, routed on the grown tile
* 014: tile, ECO stage and first sign-off pass
* 015: top, function of the netlists (register names, four-state, assertions)
* 016: top, clock trunk, read-data registers and the ECO stage's attempts
* 017: top, sign-off run on the trunk and the ECO stage
* 018: top, room for repair, clock leaves, the memory lead and the ECO's route
* 019: release run, both levels from a clean clone (SIGNOFF PASS)
* 020: release 1.1, tile timing views and antennas across block edges
* 021: release 1.2, the format error ECO on release 1.1's routed top
* 022: release 1.3 trials, spare cells on release 1.2's top and the tile bench
* 023: release 1.3, the tile with its own bench and the top with spares (SIGNOFF PASS)
* 024: top, throughput by frame width and height (smoke bench)
* 025: top, frames back to back at the full rate from ``W = 24`` (scheduler repair)
* 026: release 1.4, the top laid out anew with the repair, spares and sign-off
* 027: release 1.4, one ``make signoff`` from a clean clone (SIGNOFF PASS)

``signoff.csv`` is generated: ``signoff run signoff/NAME.toml --record``
writes each level's main figures there, here from the run of record 027 for
``nlm_tile`` and ``nlm_top_spares``. The rows of ``nlm_top`` and
``nlm_top_eco`` are still those of record 021's run, release 1.1's and 1.2's
tops, which the build no longer makes. Later runs' ``record`` check compares
with it.

Pictures (generated by ``flow/picture.py``): ``nlm_tile_placed.png`` and
``nlm_top_placed.png`` from the placed DEFs of 0c6a7a9;
``nlm_tile_routed.png`` from the routed GDS of record 020 (2fa9d6a), with
cells, signal routing by layer and the supply grid drawn lightly;
``nlm_top_routed.png`` from the top with spares (``nlm_top_spares/final.gds``)
of record 026 (46d1843), whose netlist and DEF record 027 rebuilt byte for
byte, with the tiles and memories outlined and labelled;
and ``nlm_top_spares.png``, the cluster map of the same GDS, with each spare
cell drawn 4 um larger and labelled by cluster (``make pictures``).
