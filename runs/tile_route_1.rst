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
FastRoute's rip-up iterations, not a result.

Second try: the clock trees' wider rule
---------------------------------------

The stage with that fix (30 iterations) was started on the clock-stage database of run
tile_clock_7 and stopped by hand at iteration 23 of 30, about 75 minutes in, since it printed no
overflow on the way and a diagnostic beside it showed that it could not end soon. The diagnostic
(the same settings with four iterations) ended its iterations with overflow and then printed::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_cfg_clock
  [INFO GRT-0102] Start extra iteration 1/4
  ...
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_bank\[13\].u_bank.u_write_word_gate.gated_clk
  [INFO GRT-0102] Start extra iteration 1/4

The tree builder gives the upper nets of every clock tree a wider rule (102 nets at the tile),
and while overflow is left, FastRoute drops the rule of one net and starts all its iterations
again, once for each net: with 30 iterations a round that is hours. The stage now takes the 102
nets off their wider rule before it routes, and writes a congestion report every five iterations.

Third try: nets with no L-shaped route
--------------------------------------

The report after five iterations of a run with the wider rule dropped held 1,973 regions
(the stage's ``congestion_first-5.rpt``, sorted by place and net by a short Python script, not kept):

========================================  =========
place                                     regions
========================================  =========
over south partitions 0 and 3 (y 39-54)   982
strip                                     404
over north partitions 1 and 2 (y 290)     532
elsewhere                                 55
========================================  =========

Four nets took 984 regions: ``net73331``, ``net73330``, ``net71172`` and ``net71173``, each from a
buffer beside partition 5's or 7's scan_out pin in a gap (x 151.1 and 447.8, y 39) to a repeater
that placement had put beside the die edge at the same height (x 0.4 and 591.8), on the way to
the scan_out pins on the strip's edges. ``scan_mode`` took 530: it joins the eight partitions'
scan_mode pins, which lie on their west edges at mid-height. Over a partition only M7 is free,
and it is vertical, so none of these nets has an L-shaped route, and the router left them across
the partitions, where they can only overflow.

Fix, in ``flow/sms_tile/row_crossings.tcl``, run by the stage before it routes: a two-pin net whose
pins lie in one row's band with a partition between them has its end cell that no partition pin
touches moved to the strip's edge (the four repeaters above), and a partition pin on a side edge
whose net reaches more than 10 um from it gets a buffer at the strip's edge straight across from
the pin, on a net of its own up the gap (26 pins: scan_mode of all eight partitions, five
scan_en branches and thirteen scan_in and scan_out pins). After five iterations the report then
held 520 regions, 469 of them in the strip and 43 over partitions, against 1,973.

The stage with both fixes (commit 05eeed6, ``make grt-tile`` on the clock-stage database of run
tile_clock_7, four threads) ended its first global route clean after 19 iterations::

  [INFO GRT-0096] Final congestion report:
  Total         17316427       7256689           41.91%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 4398476 um
  [INFO GRT-0303] Global routing runtime = 01:32:29
  overflow after first: M1 0 M2 0 M3 0 M4 0 M5 0 M6 0 M7 0 M8 0 Total 0

=====================================  ==========  ==========  ==========  ==========
congestion report after iteration      5           10          15          19 (end)
=====================================  ==========  ==========  ==========  ==========
overflow regions                       520         122         14          0
=====================================  ==========  ==========  ==========  ==========

M7 carries 13.4% of its capacity, M2 54.7%. Timing on the global route's parasitics, before the
stage's repair (``global_route_first_summary.txt``, SS setup and FF hold):

===========================  ==================
figure                       value
===========================  ==================
setup WNS / TNS              -1,074.8 ps / -238,979.5 ps
hold WNS / TNS               -154.4 ps / -11,402.4 ps
===========================  ==================

The worst setup paths run from the read register to the partitions' rd_data pins: the last
repeater that placement gave ``u_port3/rd_data[68]`` (``place60962``, a BUFx3) drives 81.5 fF with
432 ps of slew and takes 906 ps, and the pin's slew is 1,176 ps. The maze routing that cleared the
overflow lengthened such nets; the stage's repair against the global route's parasitics
(repair_design, then setup and hold repair) follows in the same run.

Repair in the same run, as far as it had come when this record was written::

  [INFO RSZ-0034] Found 1100 slew violations.
  [INFO RSZ-0038] Inserted 1503 buffers in 1046 nets.
  overflow after repair_design: M1 0 M2 0 M3 0 M4 0 M5 0 M6 0 M7 0 M8 0 Total 0
  [INFO RSZ-0094] Found 1499 endpoints with setup violations.
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -658.504 | ...
      1400* |     159 |     773 |      214 |      0 |     0 |    +0.0% | -276.071 | ...
      2445* |     226 |    1312 |      355 |      1 |     9 |    +0.1% | -271.373 | ...

So after repair_design the incremental route stayed clean and setup stood at -658.5 ps on 1,499
endpoints, and setup repair had brought it to -276.1 ps after 1,400 of its iterations (40
minutes) and -271.4 ps after 2,445, still on 1,499 endpoints, all of them partition rd_data
pins at the worst. Repair by buffering and sizing is levelling off there, so the read bus's
placement in the strip, not the repair, is the next thing to look at.

The run ended with its session, in setup repair at iteration 3,020 and still at -271.4 ps
(``global_route.log``), so hold repair, the last incremental route and the stage's reports never
ran and no ``global_route.odb`` was written. Its figures above stand as the global route's state
before repair; the stage now bounds setup repair at 1,200 iterations.
