Tile rebuilt on the RTL without resets on its held words
=========================================================

The build folder under /var/cache was empty at the start of this session. The RTL changed at
commit e7b2816 for three faults found by reasoning on the routed tile, each with a testbench check
that fails on the earlier RTL:

- FIFO words were cleared by the write end's reset while the read end still read them. The
  storage now has no reset and is written only out of reset. On the earlier RTL the probe's FIFO
  word check fails 6 runs, with 70 errors in reset_core alone.
- A held read of ID was acknowledged with 0 after a cfg_rst_n between c2 and c4. The register
  port's request fields and response now have no reset. On the earlier RTL reset_cfg_read saw 18
  of 20 ID reads and 9 of 10 route reads acknowledged with 0.
- The egress capture assertion fired in scan shift. Every assertion is now off while scan_mode is
  1 and until its domain's next reset. On the earlier RTL shift_assertions stops at the second
  scan_clk edge in every partition.

The two new runs ride on existing bench entries (``+test=reset_cfg +also=reset_cfg_read`` and
``+test=scan_capture +also=shift_assertions``), since sign-off takes at most twelve runs. On the
current RTL every run passes in ``make bench`` and ``make bench-probe``. Sign-off's function
checks on the new RTL before the new runs (``--only lock,design,bench,mutants,coverage``) gave
mutants 27 of 30 and 20 of 20 and coverage 100% of lines and branches, as before.

The flow changed with it: the tile's hand-off views (``make abstract-tile``, ``make
handoff-tile``), the check of the core_rst_n synchronizers' spread (``make check-reset-spread``,
with the SDC's comment on the reset bound corrected), the tile's synthesis hashing only
design.json's file list, and the tile's clocks without a driving cell when its views are written.

First tries
-----------

The tile's first build on the partition of run port_route_7 stopped in the floorplan::

   south partition row at y = 4.056 um (M4 tracks from 0.012 um, pitch 0.048 um)
   [ERROR FLW-0814] no place for pin port4_rst_n

The south row's track-aligned origin now lies 24 nm above edge_y, and the test for a pin on the
south edge still measured from edge_y plus 10 nm. It now measures from the row's real origin
(commit 2066235), and the second build went through the floorplan and power grid into placement.

That build was stopped in placement, after an hour, when the partition's four-state reset
simulation failed on run port_route_7's netlist (wr_req and wr_dest unknown after reset) and the
tile's synthesized netlist failed with it, 16 of 17 control outputs unknown (every tx_valid and
tx_last). The cause lay in synthesis, which folded synchronous resets into logic that reads the
flop's own output (run port_route_7). Synthesis now keeps every synchronous reset as an AND2 or
OR2 in front of its flop (commit 371ec54), and with it the tile on both synthesized netlists
passes 17 of 17. Both levels were then built again, the partition as run port_route_8.

The tile's build on the partition of run port_route_8 started at 02:17 on commit 371ec54's flow:
synthesis gave 24,551 cells (23,797 without the reset gates), and the floorplan, with the
partition now 140.67 x 71.55 um, gave a die of 594.99 x 351.294 um with the south row at
4.074 um. Placement was running when that session ended, and the run died with it.

The build on the partition of run port_route_8
----------------------------------------------

The build folder survived into the next session with the databases up to the power grid.
``make build-tile`` on commit cb5b640 (the flow of commit 371ec54) took the tile from placement
to the detailed route, alone on the machine apart from one CI run during placement. Every line of
make's output was stamped with the time it was written.

=====================  =========  ==============================================================
stage                  minutes    tile_route_12
=====================  =========  ==============================================================
placement              71         42.8 (26 routability rounds here, ending at weighted congestion
                                  1.10 without reaching the target)
trees (func, shift)    9          6.7
global route           83         78.9
detailed route         157        81 (14 threads in both)
=====================  =========  ==============================================================

==============================================  ==================  ==================
figure (flow, func, SS setup / FF hold)         after the trees     global route
==============================================  ==================  ==================
setup WNS / TNS                                 +6.1 / 0 ps         +1.0 / 0 ps
hold WNS / TNS                                  +2.4 / 0 ps         +3.5 / 0 ps
partitions' core_clk pins (SS)                  381.2 to 382.8 ps   318.6 to 320.5 ps
top registers' core_clk spread (SS)             78.2 ps             89.8 ps
memories' clock pins (SS)                       400.7 to 592.2 ps   363.0 to 549.2 ps
hold buffers, share of the top's cell area      8,594, 8.82%        9,085, 9.23%
top's cell area                                 7,101.1 um2         7,174.7 um2
==============================================  ==================  ==================

The global route had no overflow after its first route or after either incremental route, and
ended with both setup and hold met on its estimate, where tile_route_12 ended at -15.7 ps. These
are estimates: tile_route_12 lost 151 ps of setup from its global route to its extraction, on
write-data repeaters whose routed load was 1.4 to 1.7 times the estimate.

The detailed route ran from 06:53 to 09:30 (2 h 34 min in the router, against 1 h 19 min in
tile_route_12 on the same thread count). Its violations by iteration were 53,944, 10,253,
7,781, 284, 43, 24, 21, 20, 20 and 3 at the tenth; from there 3, then 2 from the 44th, stayed
to the router's last iteration, so the stage stopped with FLW-0850 and wrote
``route_failed.odb``::

   violation type: Metal Spacing
        srcs: inst:u_port4 net:scan_clock_port4_clk
        bbox = (144.6710, 58.5600) - (144.6930, 58.5920) on Layer M6
   violation type: Lef58SpacingEndOfLine
        srcs: inst:u_port4 net:scan_clock_port4_clk
        bbox = (144.6710, 58.5600) - (144.6930, 58.5920) on Layer M6

``scan_clock_port4_clk`` joins two buffers of the top's scan clock distribution for port 4
(``clkbuf_scan_port4_clk`` to ``clkbuf_scan_port4_clk_1``); it does not enter the partition.
u_port4 ends at x = 144.702 um, so the marker lies 9 to 31 nm inside the partition's outline,
between the top's M6 wire and the M6 obstruction of the partition's abstract. The router's own
repair kept the wire where it lay from its 44th iteration to its last.

The route mend
--------------

The flow now has a mend (``flow/sms_tile/route_mend.tcl``): when the route ends with violations,
it takes away the wires of every net named in ``route_drc.rpt`` and routes those nets again from
their guides with every other wire kept, and fails if violations remain. ``make`` takes a
``route_failed.odb`` newer than ``route.inputs`` as the route of the same inputs and goes straight
to the mend, so the 2 h 34 min route is not run again. The mend was started by hand on this
run's ``route_failed.odb`` at 09:32. Its first iteration went over the whole tile in 32 min 55 s
(the router visits every region even with one net unrouted) and ended with two M6 violations,
one end-of-line and one spacing, the same kinds and count as the route's. The mend was stopped
in its second iteration, at 10:12, to land, before it wrote its violation report, so where the
two lie was not read.

The cause, read from ``route_failed.odb``: the partition's abstract obstructs M1 to M6 up to
144.671 um, 31 nm short of its east outline at 144.702 um. The router ran the net down the first
M7 track outside the outline (x = 144.720 um, wire 144.704 to 144.736 um) from y = 106.4 um to
58.56 um and came down to M6 there, on its way to ``clkbuf_scan_port4_clk_1`` just east of the
partition. The via's M6 enclosure starts at 144.693 um, 22 nm from the obstruction against the
layer's 32 nm spacing; the marker is that gap. The guide leads along the outline, so neither the
router's repair nor a route of the net again from the guide moved the via.

The mend now (commit 5f879d8) fills, for each violation between a top net and a partition, the
gap on the violation's layer between the abstract's obstruction and the outline on the side
nearest the marker, and blocks the first track outside the outline on the layer above when that
layer runs along the side: here M6 from 144.671 to 144.702 um and M7 from 144.671 to 144.734 um,
over the partition's height. A read of ``route_failed.odb`` found no shape of another net in
either. The blockages are taken away before ``routed.odb`` is written (the routed database has
no block obstruction).

``make build-tile`` took ``route_failed.odb`` to this mend at 15:04:57, alone on the machine. Its
iterations ended with 34 violations (shorts, spacing and cut spacing on M5 to M7 round the net's
new wire), 5, 2, 2 and 0 at the fourth, and it wrote ``routed.odb`` at 16:20:31 (1 h 16 min)
with no violation in the router's report. The net now comes down the same M7 track only to
y = 75.712 um, above u_port4's north outline, runs east on M6 there and goes down on the M7
track at x = 144.848 um, 146 nm outside the east outline.

The routed tile and the swap ECO
--------------------------------

The final stage on ``routed.odb`` (run by ``make build-tile`` at 16:20, 27 min) timed the
extracted tile at setup -147.0 ps at SS (TNS -34,881.1 ps, 2,084 endpoints) and hold +2.6 ps at
FF, in func on the partition's abstract. The worst paths are the register port's write data into
u_port3 (``u_reg_port.bus_wdata_reg[2]`` to ``u_port3/cfg_wdata[2]``: five BUFx2 and BUFx3 RVT
repeaters at 138 to 186 ps of slew, 678 ps of the path), the read data into the partitions and
the write words of the banks. The global route's estimate had +1.0 ps.

The flow now has a swap ECO between the route and the final stage (commit c5a52f8,
``flow/sms_tile/eco_swap.tcl`` and ``eco_swap_apply.tcl``). In each mode the resizer chooses
RVT-to-LVT swaps on the routed tile's own extraction; a second session makes them with the
database's swap and fails if a swap is not between twins of the same size and pin shapes or if a
net loses a wire. The first try made the swaps in the resizer's session without the global
router's incremental mode, and OpenROAD stopped with signal 11 in
``GRouteDbCbk::instItermsDirty`` at the first swap; with that mode on the router's callback takes
the swapped cells' wires off, hence the second session. A ``swaps.txt`` line from
BUFx2_ASAP7_75t_R to BUFx4_ASAP7_75t_R stopped the apply with FLW-0894 (the check seen to fail on
a bad input); the check that no net loses a wire was not seen to fail on a bad input.

==============================================  ==================  ==================
figure (flow's timer, extracted, abstract)       routed              swap ECO
==============================================  ==================  ==================
func setup WNS / TNS (SS)                       -147.0 / -34,881.1  +10.0 / 0 ps
func hold WNS (FF)                              +2.6 ps             +2.6 ps
shift setup WNS / hold WNS (SS / FF)            -                   +189.8 / +5.3 ps
threshold-voltage swaps                         -                   2,684 (func), 0 (shift)
nets that lost their wires                      -                   0
==============================================  ==================  ==================

The ECO took 16 minutes in all (17:04 to 17:20), and the final stage on its database 24 minutes,
with the same figures (+10.0 / +2.6 ps); the top's cell area stays 7,174.7 um2 with 9,085 hold
buffers (9.23%). GDS (200 cells under sms_tile), picture (``runs/tile_route_14.png``) and the
tile's abstract LEF and four Liberty models followed by 17:55, and ``make handoff-tile`` then
listed every hand-off view of both levels (``hand-off views: 0 missing``).

Own checks on this layout (make targets, figures from their summaries):

- ``check-reset-spread``: PASS. The core_rst_n synchronizers' sampling points spread 754.4 ps at
  SS against a limit of 895.9 ps, and 427.3 ps at FF against 926.5 ps (17 stages, from
  ``u_core_reset_sync`` to ``u_port7/u_core_crossing_reset_sync``).
- ``flat-timing`` (the tile flat with the partitions' routed netlists): func SS setup -45.8 ps
  (3,050 endpoints, TNS -38,921.6 ps; worst ``u_reg_port.bus_wdata_reg[3]`` into
  ``u_port7/u_regs.write_data_reg[3]``, and -18.5 ps from the partitions into the banks' write
  words), func FF hold +2.6 ps and setup +246.9 ps, shift SS setup +71.0 ps and hold +13.8 ps.
  The swaps were chosen on the partition's abstract, on which the flow's timer reads +10.0 ps;
  the flat netlist reads the crossings into and out of the partitions worse, and no swap was
  chosen on it.
- ``clock-report-tile``: FAIL, 10 items in func and 40 in shift. core_clk reaches the partitions'
  pins at 332.9 to 350.2 ps at SS against 310 ps, and spreads 187.2 ps across the hierarchy at SS
  (150.0 ps at FF) against 100 ps; inside each partition the tree spreads 31.1 to 33.2 ps. In
  shift the scan clock reaches the latest flop at 915.2 ps (595), the port trees spread 93.1 to
  112.6 ps against 80 ps, and each partition's port_clk pin comes 223.1 to 268.3 ps after its
  core_clk pin at SS against 100 ps.

The hand-off check was seen to fail while the tile had no final views: ``make -o abstract-tile
handoff-tile`` listed the tile's GDS, LEF, four Liberty models, netlist and SPEF as missing
(``hand-off views: 8 missing``) and stopped with an error.

Sign-off's whole run
--------------------

``signoff run signoff/sms_tile.toml -j 8 --out build/signoff/sms_tile --record`` started at 18:39
on the GDS and views of the swap ECO's final stage, beside the own checks. By 20:31 it had
reported:

- PASS: lock, size, design, structure, equiv, bench, coverage, rtl, crossings, placement,
  gatesim, mutants, grid, power, parasitics, corners.
- slack: 36 of 37 items passed. Setup +10.0 ps (func, SS), +212.4 ps (TT) and +258.5 ps (FF);
  shift +189.8 ps (SS); hold +2.6 ps (FF), +9.5 ps (TT) and +13.8 ps (SS) in both modes, as
  read from the run's setup and hold reports. The one failing item is that signoff/pending still
  held a row for sms_tile:slack with nothing failing under it; the row is now removed.
- lvs open on ``wells`` alone (the ``tool:`` row): 1,032 n-wells listed (1,024 in run
  tile_route_13). ``make check-wells-tile`` passed on the same GDS: 4,136 n-well pieces, none
  without a tap. Why the item lists eight more wells than before was not read.
- drc open on ``rule/M4.S.2`` alone: 324 markers in 432 sampled windows, the first at
  (423.62, 183.85) um, at a memory's west edge as before (248 in tile_route_13).

- electrical open, 6 of 13 items: 296 pins over the 320 ps transition limit at SS in both modes
  (worst ``row_crossing_buf_14/A`` 458.4 ps), 58 at TT and 38 at FF, and the four scan_out ports
  driven straight by a partition pin (677 pins at SS in tile_route_13).

Its clocks, ir, routing, macros and levels items had not reported when these figures
were landed, so the run's verdict, and whether the clock-slew and IR items of run tile_route_13 still stand on this layout, are not known here.

Own checks beside it: ``area-report-tile`` PASS (hold buffers 9.23% of the top's cell area,
func 9.02%, shift 0.21%; no SLVT cell), ``check-wells-tile`` PASS, ``reset-unknowns-tile`` 17 of 17
passed, ``scan-shift-tile`` 18 of 18 passed (the gate-level scan shift of the final netlists).
