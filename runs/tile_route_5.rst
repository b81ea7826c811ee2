Tile global route after the transition limit: congestion
=========================================================

The release run of commit 540140c (record ``runs/release_3.rst``) built the tile from its
floorplan with the fixes of run tile_clock_8, to the same clock-stage figures (func setup
-76.9 ps, hold +8.3 ps). Its global route then spent over three hours in the first route's
congestion rounds and was stopped at the 21st of 30, since it could not end within the session
and its placement was replaced (run tile_place_6). Regions over capacity, from the router's
report every five rounds (``congestion_first-N.rpt``):

===========  =====================  ======================
round        this run               tile_route_3 (placed
                                    without the limit)
===========  =====================  ======================
5            18,234 (17:29)         report not kept
10           3,156 (18:05)          104
15           2,300 (18:54)          18
20           2,085 (20:22)          none, clean after 19
===========  =====================  ======================

In the 15th round 1,170 of the overflow lay in vertical edges at x = 250 to 300 um and
y = 75 to 100 um, and most of the rest in the same band along the north row's pins (y = 250 to
275 um), at the middle of the strip in front of the partitions' inner edges, where the read and
write buses meet their 2,133 pins a partition. Each round took 6 minutes at first and 17 minutes
by the 18th, and the regions left fell by about 40 a round, so the route would not have reached
zero in its 30 rounds and the stage would have stopped on its overflow check.

The cause is in the placement. With the SDCs' 320 ps transition limit (commit dcb3949), the
timing-driven placer's repair inserted 26,472 buffers in its first pass and 7,501 in its second
(50,162 cells placed in all), and a global route of the placement (five rip-up rounds,
``make congestion-tile``) left 13,867 of overflow against 1,814 in run tile_place_5. The next run
(tile_place_6) places with routability as well.
