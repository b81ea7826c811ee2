The rebuilt tile, routed by make signoff
========================================

``make signoff`` ran on a clean clone of commit c528002 with an empty HOME, in the release build
folder under /var/cache (run release_4). The partition's stages were skipped, since their inputs
had not changed (``build-port passed in 0 s``). The tile's placement and clock stages were taken
over from the build of run tile_place_6, whose inputs hash the same: commit c528002 moved the
comment on routability-driven placement out of ``place.tcl`` into the stage's make rule, so that
``place.tcl`` is byte for byte the file that made that placement. Every later stage ran in this
run. The tile carries every fix of run tile_route_4 (record ``runs/tile_clock_8.rst``) and the
routability-driven placement. ``build-tile`` passed in 15,319 s.

.. image:: tile_route_6.png

Global route
------------

The first route took 2 h 26 min and 19 rounds, single-threaded in FastRoute. Its last round took
1 h 27 min by itself, and a stack sample showed it in the three-dimensional maze routing.

==========================  ===============  ===================  ===============
regions over capacity       tile_route_5     tile_route_1         this run
                            (timing-driven)  (no slew limit)
==========================  ===============  ===================  ===============
after 5 rounds              18,234           520                  358
after 10 rounds             3,156            --                   24
after 15 rounds             2,300            --                   5
end                         2,085 (stopped)  0 after 19 rounds    0 after 19 rounds
==========================  ===============  ===================  ===============

Wire length was 4,016,655 um. A second global route from the same database, in a scratch work
tree with the layer adjustment at 0.20 instead of 0.25, had 247 regions after five rounds. It
was stopped when this one ended, so it decided nothing.

=========================================  ==================  ==================  ===============
figure (global-route parasitics)           first route         after repair        tile_route_4
                                                                                   (routed)
=========================================  ==================  ==================  ===============
func setup WNS / TNS, SS                   -35.7 / -1,074.0    -12.1 / -39.7 ps    -380.0 ps
func hold WNS, FF                          -12.4 ps            +10.0 ps            -6.1 ps
core_clk at the partitions' pins, SS       --                  327.0 to 329.2 ps   340.2 to 351.7
hold buffers, share of the top's area      --                  6.72%               6.55%
=========================================  ==================  ==================  ===============

Electrical repair added 184 buffers on 127 nets with slew over the limit. Setup repair ended at
-12.086 ps on three endpoints (``g_bank[12].u_bank.write_word_reg[52]/D`` the worst), and the hold
repair added 102 buffers. Every incremental route stayed at zero overflow. The repairs took 15
minutes, where setup repair alone ran over 40 minutes in tile_route_1.

Detailed route and extraction
-----------------------------

The detailed route, at 12 threads, ended clean after 11 rounds in 1 h 15 min (tile_route_4:
21 rounds, 1 h 47 min)::

  [INFO DRT-0267] cpu time = 12:55:22, elapsed time = 01:15:12, memory = 24889.91 (MB), peak = 33187.80 (MB)
  router_violations 0

Violations after each round: 61,481, 11,413, 8,979, 305, 43, 23, 20, 20, 1, 1, 1 and 0. Wire
length is 3,846,057 um (M2 982,319, M3 902,163, M4 773,565, M5 400,971, M6 578,497, M7 208,539),
with 1,465,122 vias and nothing above M7. The final stage placed 3,527,001 filler cells.

=========================================  ==========================  ==========================
figure (extracted, the flow's own timing)  tile_route_4                this run
=========================================  ==========================  ==========================
func setup WNS / TNS, SS                   -380.0 / -43,360.5 ps       -164.7 / -46,031.8 ps
func hold WNS, FF                          -6.1 ps                     +2.1 ps
core_clk at the partitions' pins, SS       340.2 to 351.7 ps           336.5 to 357.5 ps
top registers' core_clk spread, SS         266.6 ps (304.1 to 570.8)   261.0 ps (288.6 to 549.6)
SRAM clock pins, SS                        388.5 to 449.6 ps           275.3 to 403.8 ps
port_clk at the partitions' pins, SS       --                          309.0 to 323.2 ps
port clocks at the link flops, SS          skew <= 52.9 ps             skew 47.3 to 52.6 ps
cfg_clk registers, SS                      --                          452.4 to 519.1 ps
hold buffers, share of the top's area      6.55%                       6.72%
=========================================  ==========================  ==========================

The worst setup endpoints are again the banks' write-word registers (``g_bank[15]`` bit 56 at
-164.7 ps, ``g_bank[7]`` bit 32 at -164.1 ps) and the partitions' read-data pins
(``u_port7/rd_data[230]`` at -134.6 ps). The global route had them within 12.1 ps, so the
detailed routes of these wires across the strip are about 150 ps slower than their estimates.
Repair after the detailed route is not available (run port_eco_1), so the next step is margin on
these paths at global route: a setup margin for the write-data and read-data nets in the global
route's repair, sized from this run's 150 ps.

Clock report
------------

``scripts/clock_trees.tcl`` of commit e221622 (the clean clone's copy stopped on the SDCs' max
transition, see run release_4) read both levels' final netlists and SPEF flat in sta, per mode at
SS and FF:

========================================  ==============================  ==============================
figure                                    func                            shift
========================================  ==============================  ==============================
core_clk latest flop from the root, SS    557.7 ps (595, pass)            931.3 ps (FAIL)
core_clk spread across the hierarchy      282.3 ps SS, 214.3 ps FF        306.1 ps SS (FAIL)
                                          (100, FAIL)
root to the partitions' pins, SS          346.2 to 367.5 ps (310, FAIL)   719.8 to 741.1 ps (FAIL)
root to the partitions' pins, FF          239.3 to 259.6 ps (pass)        477.8 to 497.2 ps (FAIL)
inside each partition, SS                 192.4 to 194.2 ps, skew 26.0    the same
port trees, SS                            114.7 to 119.4 ps, skew 32.6    skew 82.8 to 105.3 ps (FAIL)
                                          to 67.3 ps (80, pass)
worst clock-tree slew, SS                 165.0 ps (320, pass)            182.9 ps (pass)
========================================  ==============================  ==============================

In shift, scan_clk also passes the scan-clock distribution and its delay buffers ahead of the
clock muxes, about 375 ps at SS, which the func budgets that the report applies do not allow for.
The func misses are the partitions' pins (36 to 58 ps over) and the spread across the hierarchy.
At the clock stage (placement parasitics) 2,094 of the 2,129 top registers that came at 450 ps or
later were bank and read-register flops, most of them behind clock gates, and 1,324 of the 1,446
earlier ones were the rest of the top, so the spread comes from the gated branches, which the tree
builder does not balance against the free ones.

Flat timing
-----------

``make flat-timing`` read both levels' final netlists and SPEF in OpenSTA, each mode at SS and FF
(7 to 9.5 minutes a session):

================  ==========================================  ==========================================
mode, corner      setup                                       hold
================  ==========================================  ==========================================
func SS           -181.8 ps, 4,237 endpoints                  +13.6 ps
func FF           +145.8 ps                                   +2.1 ps
shift SS          +42.7 ps                                    -34.6 ps, 368 endpoints
shift FF          +424.9 ps                                   -84.3 ps, 709 endpoints
================  ==========================================  ==========================================

The worst func paths cross the partition boundary both ways: from a partition's ingress buffer
into a bank's write word (``u_port4/u_ingress.g_output_word[15].stored_reg[56]`` to
``g_bank[15].u_bank.write_word_reg[56]``, -179.4 ps) and from the read register into a partition's
egress buffer (-181.8 ps). The shift hold misses lie inside the partitions, on the ingress data
register and the pointer synchronizers' first stages (``u_port4/u_ingress.flit_data_reg[4]/D`` at
-83.3 ps), the endpoints that run port_skew_1 found with core_clk late at the partition's pin. In
tile_route_4 the same figures were -469.9 ps (func SS setup), -6.1 ps (func FF hold) and -83.1 ps
(shift FF hold).
