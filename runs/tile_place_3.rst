Tile placement and global route: a 200 um strip
===============================================

Run tile_place_1 showed that the tile does not route with a 150 um strip. The
overflow was measured at three strip heights on the same netlist and partition abstract, and the flow now keeps
200 um. ``make floorplan-tile pdn-tile place-tile timing-tile route-tile`` ran with the tile flow
of commit f442c58 (whose only later edit is a comment in ``setup.tcl``) on the partition abstract
of 140.778 x 71.28 um, four threads, in about 31 minutes, 20 of them in the global route with five
rip-up rounds.

.. image:: tile_place_3.png

The picture shows the placement density. The top's cells gather in the bank channels and around
the queue RAM, and the bands above and below the bank row stay sparse.

Strip height
------------

Most of the overflow at 150 um lay in the middle of the strip, between banks 4 and 11, at the
height of the bank row. Over the banks only M6 runs east to west, and every horizontal wire of the
top (the write bits on their way to the banks of all four columns and the read bits on their way
to all eight partitions) has to pass there. A taller strip gives those wires room in the bands.

The rows below come from one build folder. Only the last run is the committed flow, and the
others differ from it as the first column says. Overflow is global route's count after five
rip-up rounds. Slack is the worst at SS in func with ideal clocks and placement parasitics.

======================================================  ========  =====  =====  ======  ====  =====  ====  ===========
strip and placement                                     total     M2     M3     M4      M5    M6     M7    worst slack
======================================================  ========  =====  =====  ======  ====  =====  ====  ===========
150 um, timing-driven (the settings of tile_place_1)    108,867   25550  1472   58512   949   22209  175   not comparable [1]_
150 um, timing- and routability-driven                  124,530   37257  2030   62176   1417  21498  152   -68.7 ps
175 um, timing-driven, setup repair                     8,065     1992   685    3607    94    1660   27    +18.3 ps
200 um, timing-driven, no setup repair                  1,579     400    564    339     81    181    14    -63.4 ps
200 um, timing-driven, setup repair, halos (this run)   1,743     279    582    523     85    244    30    +3.1 ps
======================================================  ========  =====  =====  ======  ====  =====  ====  ===========

.. [1] That run read the SDC of commit af0304b, before commit e476909 changed the bound on the
   scan outputs.

This disagrees with the remark in tile_place_1 that a 200 um strip on a scratch build gave more
overflow. That scratch build has not been repeated, so what differed is not known.

Routability-driven placement did not help at 150 um. It also cost 50 ps of slack.

What still overflows
--------------------

.. image:: tile_place_3_congestion.png

Of the 1,724 overflow that the congestion report lists by region, 1,027 lies on the eight nets
``port_clock[p]`` alone, on the tile's north and south edges. The partition has its ``port_clk``
pin on its outer edge (north in R0), and that edge is flush with the tile edge. The tile's scan
clock mux drives the pin from inside the tile, so its wire has no way in. For the same reason
the ``scan_en`` and ``scan_mode`` pins on the west edge of ``u_port0`` and ``u_port4``, which lie
on the tile's west edge, cannot be reached. The link pins are unaffected, since each tile port sits
on its partition pin. These pins need to move to the partition's inner edge.

The rest (about 700) is spread thinly over the strip, at most 8 in one region.

Figures
-------

=========================================  ===============================================
die                                        587.466 x 342.576 um
partitions                                 140.778 x 71.28 um, R0 north, MX south, flush
channels between partitions                8.12 um (origins on a 0.144 um step)
bank channels                              10.00 um inside the groups and at banks 4 and 12
gap at the centre (banks 7 to 8)           94.03 um, queue RAM and shared logic
synthesis, the top's own cells             21,280: 18,292 logic, 2,988 buffers and ties
synthesis flops, cell area                 3,661, 2,765 um2 (planned size 18,000 cells)
placed cells (no taps or end caps)         43,439, of them 25,145 buffers, 5,140 um2
worst slack at SS, func                    +3.1 ps, ``u_port7/cfg_wdata[0]``
next worst                                 +23.3 ps, ``g_bank[3].u_bank.write_word_reg[58]/D``
TNS                                        0
global route usage                         43.6%, overflow 1,743
=========================================  ===============================================

The worst path is the register bus from ``u_reg_port`` at the west end to the east partition
``u_port7``, about 500 um. Setup repair after legalization buffered it. Without that repair the
same floorplan missed by 63.4 ps.

``signoff run signoff/sms_tile.toml --early build/sms_tile/place.odb`` gave SIGNOFF PARTIAL
(lock, placement, constrained, exceptions and sdc passed). ``make check-floorplan-tile`` passed
all 62 items.

Not run: the clock trees, hold repair, detailed routing, the shift mode in the flow's own timing,
flat timing with the partitions' netlists, and IR drop. The timing rests on the partition's
abstract from its placement and on the typical-only SRAM views, so every figure above is an
estimate.
