Tile global route after the trees: M7 shut over the partitions
==============================================================

The global-route stage of ``flow/sms_tile/global_route.tcl`` as of commit 2d6d5fc (signal layers
M2 to M7, adjustment 0.25, 30 congestion iterations), run by hand on the clock-stage database of
run tile_clock_6, four threads, 41 minutes. It ended with overflow, so the stage stopped as it
is written to (FLW-0842), and no database of it was kept.

========================================  ==============================
figure                                    value
========================================  ==============================
overflow after 30 iterations              1,759
of it over the eight partitions           1,745
M7 resources (M2 to M7 in range)          2,714,765
M7 resources with M8 in range             3,370,133
M7 guides over a partition                none
========================================  ==============================

Diagnosis. The regions of the congestion report were sorted by the partition, strip or channel
that holds them (a Python script on the report and the macros' boxes; not kept). Almost all of the
overflow lay over the partitions, on 13 nets that cross a partition row: the scan clock's
repeater nets to the clock muxes, the lockup-latch outputs of the top chains (port 7 to port 3
crosses the die), the delay nets that match the partitions' core_clk pins, and a few signals.
FastRoute had put them on M3 and M5 over the partitions, where the partitions' obstructions leave
no capacity, although M7 is free there. With M7 as the top of its range, the router counts the
layer over a hardened block as shut when the layers below (the block's M1 to M6 obstructions) and
above (out of range) are both closed, which the resource counts above show: 655,368 fewer M7
resources without M8 in range.

Fix. M8 is put in the global router's range with its whole capacity taken off
(``set_global_routing_layer_adjustment M8 1.0``), so that M7 keeps its capacity over the
partitions and no route can use M8; the detailed router is held to M2 to M7 by
``-bottom_routing_layer`` and ``-top_routing_layer``, so the tile stays on M1 to M7 as the
requirements set. A diagnostic of two iterations with the fix, on the clock-stage database of run
tile_clock_7, gave 7,168 overflow (M2 2,065, M4 2,617, M6 2,207), horizontal, along the
partitions' inner edges in the strip and over the south row; that is the state before
FastRoute's rip-up iterations, not a result. The stage with 30 iterations follows in this record
once it has run.
