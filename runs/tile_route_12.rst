The tile rebuilt with the row-crossing mend, and where the first global route's hour goes
========================================================================================

The build folder under /var/cache was empty at the start of this session, for the fourth session
running, so the databases of run tile_route_11, whose detailed route was running at the last
landing, were lost. ``make build-tile`` rebuilt the tile on commit b51b3e0, on the partition of
run port_route_6 (the same layout as port_route_3 to port_route_5), with the row-crossing mend of
commit 54b311d in the flow for the first time. Every line of make's output was stamped with the
time it was written.

Stage times
-----------

=====================  =========  ==========================================================
stage                  minutes    tile_route_11
=====================  =========  ==========================================================
synthesis, floorplan   0.4        1
grid                   4.7        7.5
placement              42.8       50.3
trees                  6.7        10.0
global route           78.9       90.5 (first route 66.5, against 78.3)
=====================  =========  ==========================================================

Placement, trees and global route ran beside the partition's sign-off run and the trials below,
never more than 15 threads at a time.

Global route
------------

Up to the trees every figure repeated tile_route_11 (-11.9 / +3.0 ps after the trees' repair).
The global route repeated the mend trial of tile_route_11 exactly, so the mend behaves in the
flow as it did in its trial:

===========================================  ======================  ======================
figure (estimate)                            tile_route_11 (flow)    this run
===========================================  ======================  ======================
regions over capacity after five rounds      258 (246 one net)       12
setup / hold after the first route           -57.8 / -10.4 ps        -44.4 / -4.3 ps
wire length after the first route            4,005,126 um            4,017,275 um
setup repair: resized, buffers added         310, 8                  309, 20
setup WNS / TNS after repair                 -19.5 / -56.8 ps        -15.7 / -24.6 ps
hold WNS after repair (FF)                   +9.8 ps                 +10.0 ps
hold buffers, cell area                      8,066 (8.35%), 7,041.3  8,041 (8.31%), 7,056.1 um2
===========================================  ======================  ======================

The worst path after repair ends at ``u_port0/rd_data[1017]``. The partitions' core_clk pins are
reached at 324.3 to 326.1 ps at SS (limit 310 ps), and the top's registers spread 83.7 ps.

Where the first route's hour goes
---------------------------------

Run tile_route_11 found that the first route spends about an hour after its rounds, in
FastRoute's three-dimensional maze step, and took the two regions that stayed over capacity
until round 8 (under M7 straps above ``u_port6``) as the next thing to cut. Three trials from
this run's tree database, each in a separate work tree with only the first route changed and
stopped after it, at one thread beside the flow:

==========================================  ==========  ==========  =========  ===================
first route                                 run time    rounds      overflow   setup after it (SS)
==========================================  ==========  ==========  =========  ===================
flow: resistance-aware, up to 30 rounds     66.5 min    8           0          -44.4 ps (TNS -1,858.4)
resistance-aware, at most 5 rounds          15.0 min    5           7          -297.3 ps (TNS -78,475.6)
not resistance-aware, up to 30 rounds       22.8 min    8           0          -293.0 ps (TNS -91,823.1)
==========================================  ==========  ==========  =========  ===================

Without resistance-aware assignment the same eight rounds reach zero overflow and the route ends
2.5 minutes after round 8 begins. With it, the rounds take about as long, and the route then
spends about 44 minutes more. Stopped at five rounds with overflow left, the resistance-aware
route ends at once and its timing is that of the plain route: the resistance-aware step runs only
once the rounds have cleared the overflow. So the hour is the price of that step, not of the
rounds, and clearing the two regions under the straps earlier would not shorten it; that plan
is dropped.

The step is worth its time. A fourth trial ran the plain first route and then the stage's own
repair (the incremental routes resistance-aware as in the flow):

===========================================  =====================  =====================
after the global route's setup repair        flow                   plain first route
===========================================  =====================  =====================
electrical repair                            131 buffers, 95 nets   506 buffers, 368 nets
setup repair: resized, buffers added         309, 20                2,304, 63
setup WNS / TNS, violating endpoints         -15.7 / -24.6 ps, 2    -112.7 / -10,555.6 ps, 950
===========================================  =====================  =====================

That trial was stopped in its hold repair. A fifth tried to reroute only the nets of the paths
within 30 ps of failing (9,541 nets of 1,640 endpoints) with resistance-aware costs after the
plain route, by disconnecting and reconnecting each net's driver inside ``global_route
-start_incremental`` and ``-end_incremental``: the router answered ``GRT-0009 rerouting 0 nets``,
since it keeps the route of a net whose pins have not moved. The first route's hour therefore
stays in the flow.

Detailed route and the final stage
----------------------------------

The detailed route ran on 14 threads from 04:59 to 06:20 (81 minutes, against more than 1 h 40
min expected from tile_route_11's pace) and ended clean after ten iterations::

   [INFO DRT-0199]   Number of violations = 68655.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 16811.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 9)
   [INFO DRT-0267] cpu time = 15:06:49, elapsed time = 01:19:12, memory = 26673.67 (MB), peak = 34883.71 (MB)
   router_violations 0
   Total wire length = 3860287 um.
   Total number of vias = 1507177.

The final stage (fill, views, extraction, timing) took 19.5 minutes, and the GDS and picture one
more (``runs/tile_route_12.png``). The whole tile thus took 3 h 55 min from synthesis to GDS
(02:46 to 06:41).

==============================================  =====================  =====================
figure (flow, func, SS setup / FF hold)         global route           routed and extracted
==============================================  =====================  =====================
setup WNS / TNS                                 -15.7 / -24.6 ps       -167.1 / -68,776.9 ps
hold WNS / TNS                                  +10.0 / 0 ps           -5.5 / -7.0 ps
partitions' core_clk pins (SS)                  324.3 to 326.1 ps      340.5 to 355.3 ps
top registers' core_clk spread (SS)             83.7 ps                84.9 ps
memories' clock pins (SS)                       331.0 to 527.5 ps      330.5 to 533.9 ps
partitions' port_clk pins (SS)                  356.3 to 383.9 ps      331.1 to 369.2 ps
hold buffers, share of the top's cell area      8,041, 8.31%           8,041, 8.31%
==============================================  =====================  =====================

So the routed tile falls short of its global route by 151 ps on the worst path, as tile_route_6
did (-164.7 ps routed against -12.1 ps), although the global route now ends at -15.7 ps.

Why the routed tile is slower
-----------------------------

``make compare-paths-tile`` timed the routed tile's worst setup paths again on the global route's
own estimate (``global_route_SS.spef``), stage by stage. The three worst are all write data from
a partition into a bank::

   u_port3 -> g_bank[7].u_bank.write_word_reg[32]
     slack extracted -167.1 ps, estimate 13.8 ps, gap -180.9 ps
     data     cell delay change +106.5 ps
     data     wire delay change +63.4 ps
     launch   wire delay change +40.5 ps
       data     cell   +38.7 ps  delay  171.9 vs  133.2  slew  182.3 vs  108.1  load  21.53 vs  12.67 fF  _27438_/Y (AO222x2_ASAP7_75t_R)
       data     cell   +34.6 ps  delay  163.1 vs  128.5  slew  281.3 vs  197.0  load  34.14 vs  23.84 fF  place86208/Y (BUFx2_ASAP7_75t_R)
   u_port0 -> g_bank[14].u_bank.write_word_reg[11]
     slack extracted -160.8 ps, estimate 52.6 ps, gap -213.5 ps
   u_port4 -> g_bank[12].u_bank.write_word_reg[39]
     slack extracted -158.4 ps, estimate 16.6 ps, gap -175.0 ps

On these paths each repeater's load is 1.4 to 1.7 times the estimate (21.5 fF against 12.7,
34.1 against 23.8, 35.8 against 24.2), and the slews grow with it, so the cells slow down as much
as the wires. Over all 440 compared paths the changes nearly cancel (about -16 ps a path): the
gap sits on the write-data wires into the banks, not on the tile as a whole.

``make fit-rc-tile`` (``scripts/fit_layer_rc.py``) fitted each layer's capacitance per micron from
the routed tile's SPEF against its routed wires (69,017 nets)::

   fit 1: all nets: 69017 nets, rms residual 1.74 fF; extracted total 756443 fF against 665366 fF at the platform's figures (ratio 1.137)
   fit 2: nets of 100 um and more: 25250 nets, rms residual 2.54 fF; extracted total 589183 fF against 511965 fF at the platform's figures (ratio 1.151)

   layer  platform fF/um           fit 1           fit 2           fit 3
   M2              0.185   0.194 (1.05x)   0.200 (1.08x)   0.188 (1.02x)
   M3              0.154   0.155 (1.01x)   0.143 (0.93x)   0.160 (1.04x)
   M4              0.189   0.213 (1.12x)   0.215 (1.14x)   0.200 (1.05x)
   M5              0.172   0.162 (0.94x)   0.158 (0.92x)   0.154 (0.90x)
   M6              0.176   0.200 (1.13x)   0.201 (1.14x)   0.182 (1.03x)
   M7              0.147   0.154 (1.04x)   0.153 (1.04x)   0.149 (1.01x)
   via                --        0.041 fF        0.041 fF        0.066 fF

Unlike the partition's (0.67 to 0.98 times, port_route_5), the tile's wires carry 1.14 times the
platform's figures on the whole, with M4 and M6, the horizontal layers of the write and read
buses across the strip, at 1.12 to 1.14 times, and about 0.04 fF for each of the 1.5 million vias,
which the estimate does not count. That average is far below the 1.4 to 1.7 times seen on the
worst paths' repeaters, so a uniform scale of the layers in the global route's estimate would not
by itself bring the estimate to the routed figure on those wires; the dense-track figures of run
rc_density_1 (1.3 to 1.8 times on M4 to M7) match them better, and a global route at those
figures ended its repair at -85.3 ps (estimate, tile_route_10). The next change is therefore on
the write-data wires themselves: wider spacing or a non-default rule on the buses from the
partitions to the banks, judged at global route against this run's extracted figures.

Own checks on the routed tile
-----------------------------

Run after the GDS, on this run's final database, netlist and SPEF with the partition of
port_route_6:

``make flat-timing`` (OpenSTA, the tile's and the partition's netlists and parasitics, flat):

==============  ================================================  ===========================================
mode, corner    worst                                             across the partition boundary
==============  ================================================  ===========================================
func SS setup   -182.4 ps, 5,736 endpoints, TNS -332,815.7 ps     partition to top -182.4 ps (``u_port3`` into
                                                                  ``g_bank[7]``), top to partition -181.6 ps
                                                                  (read register into ``u_port7``)
func FF hold    -5.5 ps, 3 endpoints, TNS -7.0 ps                 partition to top +28.3 ps, top to
                (``u_write_xbar`` scan input)                     partition +26.6 ps
==============  ================================================  ===========================================

In shift (same script, scan_clk as the clock, scan_en and scan_mode held by the shift SDC):

==============  =========================================================================
mode, corner    figures
==============  =========================================================================
shift SS        setup -94.4 ps on 3 endpoints (TNS -248.4 ps): ``core_rst_n`` into the
                first stage of ``u_port7``'s core reset synchronizer; hold +5.9 ps;
                inside each partition hold +47.9 ps (tile_route_6: -34.6 ps, 368 endpoints)
shift FF        hold -32.2 ps on 208 endpoints (TNS -1,961.0 ps), all in the top
                (worst ``u_reg_port.request_addr_reg[0]`` to ``bus_addr_reg[0]/D``);
                across the boundary +28.3 and +28.7 ps; inside each partition +12.7 ps
                (tile_route_6: -84.3 ps, 709 endpoints)
==============  =========================================================================

So the partition's shift repair for skew between its clock pins (port_route_3) holds: inside the
partitions shift hold went from -84.3 to +12.7 ps at FF, although the tile now delivers port_clk
up to 211 ps after core_clk in shift (below), beyond the 100 ps that the repair was made for. The
top's own shift hold at FF (-32.2 ps) is repaired at the tree stage only, with estimated wires; the
global route repairs func hold alone.

``make clock-report-tile`` (flat, both modes, SS and FF) fails on the rows that
``signoff/pending`` carries:

- func: core_clk reaches the partitions' pins at 350.5 to 365.1 ps at SS against 310 ps, and
  spreads 224.2 ps at SS and 176.2 ps at FF across the hierarchy against 100 ps (282.3 ps in
  tile_route_6). Insertion to the latest flop is 554.7 ps (595), inside each partition 191.2 to
  192.7 ps with 24.9 ps of skew; the port trees are 113.9 to 121.1 ps inside the partitions with
  65.0 to 73.3 ps of skew; the worst clock slew is 191.7 ps (320).
- shift: the scan clock reaches the partitions' core_clk pins at 747.4 to 762.0 ps and the latest
  flop at 951.6 ps at SS, the port trees spread 92.2 to 120.4 ps against 80, and the new
  ``shift_pin_skew`` rows, run here for the first time on a routed tile, find each partition's
  port_clk pin 143.6 to 211.2 ps after its core_clk pin at SS (103.2 ps the other way at FF on
  ``u_port4``), against the 100 ps that the partition's shift repair allows.

``make area-report-tile`` passes: hold buffers 8,041, 8.31% of the top's 7,056.1 um2 (func 7.76%,
shift 0.55%, limit 10%), no SLVT cell. ``make check-wells-tile`` passes: 4,102 n-well pieces, each
touching one of 28,783 taps.
``make scan-shift-tile`` passes: all 18 chains of the tile shift through its final netlist with the
partitions' final netlists (``scan shift sms_tile: 18 passed, 0 failed``). ``make
reset-unknowns-tile`` and the partition's own clock and area reports were not run on these
databases: the chain that was to run them was stopped when the sign-off run ran out of memory
(below), and there was no time left in the session to run them again.

Sign-off, groups alone
----------------------

The tile's whole sign-off run takes about two hours, longer than was left of this session, so
``signoff run signoff/sms_tile.toml --only timing,layout,lvs -j 8 --out
build/signoff/sms_tile_part`` ran first, to read sign-off's own figures on this database; it is
no sign-off (SIGNOFF PARTIAL). The lvs group's ``wells`` item, a ``tool:`` row, was tried again
and listed the same 1,024 partition row wells as in tile_route_4::

   OPEN  lvs          6 of 7 items passed, 1188 s
           fail wells: 1024 n-wells reach no tap (fill every row): 519.111,277.026 um, ...
   PASS  placement    4 of 4 items passed, 1211 s

That run's Python process was then killed by the kernel for want of memory (13.0 GB resident,
``Out of memory: Killed process 14817 (python3)``), while the own checks above ran beside it on
the same machine (the flat timing, the flat clock report and the tile's scan-shift simulation),
so its timing and layout groups gave no verdict. The timing group was started again alone
(``--only timing -j 8 --out build/signoff/sms_tile_timing``) at 07:28. It was still running when this record
was written, and no figure of it is claimed here; the whole run has not been made on this
database.
