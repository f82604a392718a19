Tile: a budget for tile_id
==========================

The early sign-off run on the placed tile failed its ``sdc`` check on the
tile number, in both modes::

  FAIL  sdc          18 of 20 items passed, 19 s
          fail input_delay/func: tile_id[0], tile_id[1]: [0, 0] ns as written at slow_1p08V_125C (max above 0)
          fail input_delay/shift: tile_id[0], tile_id[1]: [0, 0] ns as written at slow_1p08V_125C (max above 0)

The SDC gave ``tile_id`` an input delay of zero, and the configuration asked
for ``[0.0, 0.0]``. Sign-off wants the late delay of a port timed against the
mean clock arrival to be above zero, so a zero budget never passes, whatever
the configuration says.

The top ties ``tile_id``, so any budget is honest. We gave it the nominal
budget of the test controls, 2.0 ns late and 0.10 ns early, in
``constraints/nlm_tile.shared.sdc``, and ``input_ns = [0.1, 2.0]`` in
``signoff/nlm_tile.toml``. That leaves 5.27 ns of the cycle inside the tile.

=======================================  ==============  ==============
early run                                before          after
=======================================  ==============  ==============
tile, ``8_detail_place.odb``: sdc        18 of 20        20 of 20
tile verdict                             FAIL            PARTIAL
top, ``1_synth.v``: sdc                  not rerun       21 of 21
top verdict                              not rerun       PARTIAL
=======================================  ==============  ==============

Not checked here: the top side of the budget, since the top drives the port
from a tie cell and has no path to time.
