Tile pins on the routing grid, and the global route on the corrected floorplan
==============================================================================

Before the tile's detailed route could start, three faults of the floorplan and the clock stage
came to light, each found by a short run on the clock-stage database of run release_2 (commit
ba49398).

Pin access
----------

``pin_access`` on that database (the detailed router's first step, four threads) stopped at once::

  [ERROR DRT-0073] No access point for u_port4/scan_en (sms_port).

The south row of partitions is placed in MX, so a pin on a horizontal layer lands at
y = origin + height - y_pin. The partition is 71.01 um high, which is not a multiple of the M4
pitch (0.048 um, tracks from 0.012 um), and with the row at 4.032 um the six M4 scan pins on the
west edge of each south partition lay 6 nm off the tile's M4 tracks. The row now sits at 4.038 um,
the next origin at which a mirrored M4 pin lands on a track (computed in the floorplan from the
track grid and the partition's height). The same run warned ``DRT-0421`` (no pins on routing
grid) for core_clk, core_rst_n and the eight port clocks, which the floorplan had placed at
computed positions 20 nm off the M5 tracks; the first pin of each group now sits on a track, 20
pitches from the next.

The floorplan check gained two items for these faults. 'macro pin tracks' failed on the old
placement (24 of 20,616 pins, 6 nm off) and passes on the new one; 'top pin tracks' failed on the
old placement (10 of 1,198 pins, 20 nm off) and passes on the new one, and passes on the
partition (2,273 pins). Each has bad cases in the check's self-test (43 cases, all as expected).
``pin_access`` on the new clock-stage database ends with no missing access point and no warning::

  #stdCellPinNoAp        = 0
  #macroNoAp             = 0
  [INFO DRT-0166] Complete pin access.

Detailed-route options
----------------------

The same probe stopped on ``[ERROR DRT-0511] -bottom_routing_layer is deprecated. Use
set_routing_layers command instead.`` The tile's route stage passed those options to
detailed_route, so it would have stopped the same way; it now takes the layers from
set_routing_layers (M2 to M7), which the stage already sets.

Netlist names
-------------

The scan shift and reset simulations of the clock-stage netlist (written from ``clock.odb``) did
not compile. Verilator stopped with ``Unsupported in C: Instance has the same name as variable:
'clkdelay_port4_clk_3'`` and Icarus with ``'clkdelay_scan_port7_clk_3' has already been declared
in this scope``: the delay chains that match the partitions' clock pins named each buffer and its
output net alike. The nets now carry a ``_net`` suffix. On the new clock-stage netlist the scan
shift passes through all 18 chains and the reset simulation passes (see the table below). These
runs are on the clock-stage netlist, not the final one.

Global router
-------------

FastRoute took 1 h 32 min for the tile's first global route in run tile_route_1. A diagnostic with
the CUGR engine (``global_route -use_cugr``, with ``-resistance_aware -critical_nets_percentage
10``) on the old clock-stage database finished in 1 min 58 s but left 552,661 of wire overflow on
43,144 nets, since it has no rip-up iterations; it is not used.

Rebuild on the corrected floorplan
----------------------------------

``make grt-tile`` at commit 29ab099 rebuilt the tile from the floorplan (four threads). Figures
at the clock stage are on placement parasitics, so estimates. Those of the global route are on
its own parasitics, and the stage's database from this build was set aside for the one in the
next section.

==========================================  ============================  ============================
figure                                      tile_route_1                  this run
==========================================  ============================  ============================
clock stage setup WNS, func, SS             +10.0 ps                      +6.3 ps
clock stage hold WNS, func / shift, FF      +8.7 / +10.0 ps               +8.1 / +10.0 ps
hold buffers, both modes                    6,180 (7.05%)                 5,778 (6.58%)
partition core_clk pins, SS latest          401 ps                        399.7 ps
top registers' core_clk spread, SS          270 ps                        272.4 ps
first global route, iterations / runtime    19 / 1 h 32 min               19 / 1 h 32 min
overflow after the first global route       0                             0
wirelength                                  4,398,476 um                  4,427,416 um
setup WNS / TNS before repair, SS           -1,074.8 / -238,979.5 ps      -1,082.1 / -458,103.7 ps
hold WNS / TNS before repair, FF            -154.4 / -11,402.4 ps         -109.5 / -17,333.6 ps
==========================================  ============================  ============================

The scan shift simulation of the new clock-stage netlist passes through all 18 chains and the
four-state reset simulation passes (17 of 17 outputs known after reset), with
``TILE_NETLIST`` pointed at a netlist written from ``clock.odb``.

The worst path is again a read-data net (``u_port3/rd_data[106]``), and its last long wire shows
the cause::

     1   81.31  245.26  114.15 1158.83 ^ place61727/Y (BUFx3_ASAP7_75t_R)
     2   52.34  200.31 1133.22 2292.05 ^ place61726/Y (BUFx5_ASAP7_75t_R)
                442.95  134.16 2426.21 ^ u_port3/rd_data[106] (sms_port)

``place61727`` drives a single wire of 81 fF, about 450 um, to the next repeater, and that wire
takes about 1.1 ns. That fits a wire mostly on M2 and M3 (46 and 36 ohm/um against 12 to 20 on M4
to M7). The router's layer usage agrees: M2 55%, M3 49% and M4 50%, against M6 35% and M7 13%.
Placement had buffered the read bus on the average wire model (32 ohm/um), which allows a 450 um
segment, and FastRoute assigns layers from the bottom up.

Resistance-aware layer assignment
---------------------------------

Two diagnostics ran the same stage with ``-resistance_aware -critical_nets_percentage 20`` on the
first global route, each a single thread beside the main build. The first, on the old
clock-stage database, still held one overflow region at its 20th iteration and then spent over an
hour in its 22nd, so it was stopped. The second ran on the new clock-stage database (the same
file as the main build's, compared byte for byte) and ended clean after 19 iterations:

==========================================  ============================  ============================
figure (new clock-stage database)           stock layer assignment        resistance-aware
==========================================  ============================  ============================
first global route runtime                  1 h 32 min                    2 h 46 min
wirelength                                  4,427,416 um                  4,041,641 um
M2 / M3 / M6 / M7 usage                     55.3 / 49.3 / 34.6 / 13.3%    53.5 / 42.2 / 45.6 / 17.1%
setup WNS before repair, SS                 -1,082.1 ps                   -53.2 ps
hold WNS before repair, FF                  -109.5 ps                     +0.3 ps
buffers from repair_design                  1,623                         373
setup WNS after setup repair                -316.3 ps                     -47.3 ps
setup WNS / TNS at the stage's end, SS      -385.6 / -83,652.7 ps         -231.3 / -1,562.7 ps
hold WNS / TNS at the stage's end, FF       -48.3 / -191.7 ps             +0.3 / 0 ps
hold buffers, share of the top's area       8.41%                         6.55%
partition core_clk pins, SS latest          517.0 ps                      333.7 ps
top registers' core_clk spread, SS          389.2 ps                      254.3 ps
overflow after every incremental route      0                             0
==========================================  ============================  ============================

The stage now uses the resistance-aware assignment (commit e96e22d), and its database from the
second diagnostic went on to the detailed route. The input hash of the stage was written again for
the committed script, whose commands are the ones that ran, so ``make`` does not route it again.

What is left at the stage's end comes from the last incremental route, which runs after hold
repair without the resistance-aware option: setup stood at -47.3 ps after setup repair and at
-231.3 ps after that route. The worst path is a write-data net from ``u_port3/wr_data[181]`` to
bank 2, where a BUFx2 drives 35 fF in 381 ps. Passing the option to the incremental routes as
well is the next change to try.

A third diagnostic rebuilt placement with ``repair_design -max_wire_length 150`` (3,222 buffers
on 2,538 nets against 594 on 86) and routes it with the stock assignment. When this record was
written it was still in its first global route, at iteration 23 after about 2 h 05 min, against
19 iterations for the placement without the limit.

Detailed route, as far as it had come
-------------------------------------

``make route-tile`` started on that database at 12 threads. Its first pass took 26 min 29 s and
left 61,320 violations, about six times the partition's 10,588 (run port_route_2), with the
largest group M6 metal spacing (9,696); peak memory was 31.8 GB::

  [INFO DRT-0199]   Number of violations = 61320.
  Total wire length = 3867735 um.

The run was still in its repair iterations when this record was written, so neither the
violations left at its end nor the GDS, the extracted timing or the sign-off run are known.
