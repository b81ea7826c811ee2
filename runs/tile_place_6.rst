Routability-driven placement of the tile
=======================================

Run tile_route_5 showed that the buffers of the 320 ps transition limit crowd the middle of the
strip. The global placement ran timing-driven only, so its routability mode never spread cells
out of the congested bins. This run places with ``global_placement -timing_driven
-routability_driven``, otherwise as commit 540140c, in a separate work tree from the same grid
database, four threads, and judges the result by a global route of the placement (five rip-up
rounds, nets of over 1,000 pins left out, ``make congestion-tile``) and by the clock stage.

.. image:: tile_place_6_congestion.png

The placer's routability rounds brought its weighted congestion from 4.18 to 1.08 and then
stopped short of its target::

  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
  [INFO GPL-1001] Global placement finished at iteration 12919

======================================  =================  =================  ===============
figure                                  tile_place_5       timing-driven      this run
                                        (no slew limit)    (tile_clock_8)
======================================  =================  =================  ===============
overflow, five rounds, M2 / M3          29 / 1,270         2,859 / 4,774      3 / 1,492
overflow, five rounds, M4 / M5          63 / 395           2,174 / 1,780      0 / 125
overflow, five rounds, M6 / M7          51 / 6             1,048 / 1,232      1 / 1
overflow, five rounds, total            1,814              13,867             1,622
wirelength of that route                --                 4,338,965 um       4,190,886 um
placement runtime                       --                 about 15 min       44 min
func setup WNS / TNS after the trees    --                 -76.9 / -84.5 ps   -38.0 / -152.9 ps
func hold WNS after the trees           --                 +8.3 ps            +7.6 ps
hold buffers after the func repair      --                 4,484 (4.95%)      5,534 (5.97%)
======================================  =================  =================  ===============

Timing figures are at placement parasitics, so they are estimates. The overflow is back to that
of tile_place_5, which routed clean after 19 rounds in run tile_route_3, while every path keeps
the transition limit. The worst setup paths after the trees are the same read-bus pins of
partition 3 (``u_port3/rd_data[33]``, -38.0 ps) and bank write registers, which the global
route's repair takes up. The flow places this way from this record's commit on. The global route
of this placement has not run yet.
