The tile's detailed route, GDS and first whole sign-off run
============================================================

Run tile_route_4 takes the resistance-aware global-route database of run tile_route_3 (record
``runs/tile_route_2.rst``; stage scripts at commit e96e22d, route and final stages unchanged since
commit 6f57b66) through the detailed route, fill, extraction and GDS, and runs the whole sign-off
command on the result in both modes. The layout picture is ``runs/tile_route_4.png``.

Detailed route
--------------

The run of the previous day's work stopped with the machine at the end of its first repair
iteration, so ``make route-tile`` started again from the same database at 12 threads. It repeated
that run's first pass exactly (61,320 violations) and then ended clean::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 16:38:06, elapsed time = 01:46:50, memory = 31174.66 (MB), peak = 36579.76 (MB)
  router_violations 0

==============  ==================================================================================
iteration       violations left
==============  ==================================================================================
0 to 5          61,320 / 11,906 / 9,848 / 812 / 176 / 70
6 to 10         46 / 38 / 36 / 32 / 32
11 to 21        falling to 3 by the 17th, 2 by the 19th, 0 after the 21st
==============  ==================================================================================

Wire length is 3,873,242 um against 4,041,641 um in the global route: M2 950,350, M3 864,134,
M4 762,148, M5 427,036, M6 602,880 and M7 266,692 um, with 1,405,827 vias. The router kept to M7
and below (no wire on M8 or M9).

Fill, extraction and the flow's timing
--------------------------------------

The final stage placed 3,536,979 filler cells, checked the placement, macros and supplies, wrote
the database, DEF, netlist and SPEF, and timed the tile on its extracted parasitics with the
partition's abstract (``route_summary.txt``, at SS for setup and FF for hold):

=========================================  ============================  ==========================
figure                                     end of global route           routed and extracted
=========================================  ============================  ==========================
setup WNS / TNS, func, SS                  -231.3 / -1,562.7 ps          -380.0 / -43,360.5 ps
hold WNS / TNS, func, FF                   +0.3 / 0 ps                   -6.1 / -12.7 ps
core_clk at the partitions' pins, SS       333.7 ps                      340.2 to 351.7 ps
top registers' core_clk spread, SS         254.3 ps                      266.6 ps (304.1 to 570.8)
SRAM clock pins, SS                        (not listed)                  388.5 to 449.6 ps
port clocks at the link flops, SS          441.9 to 495.2 ps             409.0 to 475.3 ps, skew <= 52.9
hold buffers, share of the top's area      6.55%                         6.55% (5,865 cells, 427.6 um2)
=========================================  ============================  ==========================

The GDS (``make gds-tile``) holds 191 cells under ``sms_tile``, with the routed partition streamed
in and the SRAMs as empty cells.

Reading the paths
-----------------

The worst setup path is the same write-data path as at global route, from ``u_port3/wr_data[181]``
to ``g_bank[2].u_bank.write_word_reg[53]``. Three placement buffers carry it across the strip, and
the last, a BUFx2, drives 45.4 fF (35.1 fF at global route) with a 382.5 ps transition, after which
the AO222 of the bank's write mux takes 298.6 ps. Over the 101 driver pins that appear in both
path reports with the same cell, the extracted load is 1.02 times the global-route estimate at the
median and 1.11 times for loads over 15 fF, so the estimate is close; the difference in slack
comes from slews that grow along paths that the repair left at the limit.

The top's own report cannot see the largest delays. The read bus leaves the read register through
``place61855``, a BUFx16f that drives 151.1 fF of wire, about 700 um on M4 to M7, to the
``rd_data[92]`` pins of three partitions. The partition's abstract gives its input pins no
transition limit, and the cells' Liberty allows 4,000 ps, so nothing flagged that the wire reaches
``u_port3/rd_data[92]`` with a 2,082.6 ps transition after 695.2 ps of wire delay. In the flat
timing (below) the hold buffer behind that pin in the partition then takes 1,002.7 ps.

Hold misses are four scan paths between the banks' write-word registers (QN to SI, timed in func
as well, -1.2 to -6.1 ps) and the register port's ``cfg_wdata[0]`` input (-3.0 ps).

Repair after routing
--------------------

Three short diagnostics on the routed partition (``build/sms_port/routed.odb`` with its extracted
SPEF, one to three threads, outside make) tried the usual engineering-change order: setup repair
with a 40 ps margin under an incremental global route, then an incremental detailed route. The
repair changed one flop (a threshold-voltage swap in the first two runs, a larger drive in the
third), and each detailed route then stopped before routing anything::

  [ERROR DRT-1231] Pin u_ingress.g_buffer\[1\].g_word\[5\].stored_reg\[18\]/D does not have access point

That pin belongs to a flop that the repair did not touch, and running ``pin_access`` first made
no difference. The repair's own slack figures were not trustworthy either: after the one change
it reported +50.7 ps (swap) and +41.3 ps (drive) where the extracted figure had been +16.0 ps,
since a changed net loses its extracted parasitics, and the incremental global route, read back
from the database, routed no net (``Routed nets: 0``, demand 0 on every layer). A repair after the detailed route therefore needs the route and the
repair in one session; until then the tile's timing has to be met before the detailed route.

Sign-off, whole, both modes
---------------------------

``signoff run signoff/sms_tile.toml -j 8 --record`` ran every check on the routed tile in 1 h 54
min (commit dc7b45c, which differs from the flow's commit only in the configuration's
``patience = 3``)::

  SIGNOFF FAIL sms_tile (not signed off): 22 passed; failed: crossings, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, design, bench (24 items), coverage, mutants (the same four survivors as the bench's
own list), gatesim (22), size, equiv, rtl, structure, placement, macros (15), grid, routing (6 of
6: no open, short or rule fault in the routed nets), power (151.9 mW on the workload), corners,
parasitics, sdc (30), constrained (19), exceptions, levels (the partition's passing run on the
same GDS) and goals. The 16 figures went to ``runs/signoff.csv``.

=============  ====================================================================================
check          what failed
=============  ====================================================================================
slack          setup func SS -380.0 ps (942 of 19,678 endpoints, 43.36 ns in all) and TT -62.2 ps
               (3); hold func FF -6.1 ps (4), shift SS -6.8 ps (6, the worst ``scan_in[17]`` to
               ``u_port4_link_stage.tx_valid_out_reg/SI``), shift TT -1.8 ps (5), shift FF -6.1 ps (4)
electrical     slew over the 320 ps limit on 1,008 pins at SS (worst ``row_crossing_buf_13/A``
               2,838 ps), 118 at TT and 91 at FF, in both modes; ``place61845/Y`` at 95.3 fF against
               92.16 fF; 13 input ports (``cfg_wdata[0]`` and the eight ``port*_rst_n`` among them)
               meet logic with no buffer
clocks         clock slew at TT 134.5 ps against 60 ps on 231 of 4,735 clock pins (worst
               ``g_bank[15].u_bank.write_enable_reg/CLK``), in both modes; the register port's
               ``port_capture_reg`` clock pins 74.6 ps (SS) and 54.3 ps (TT) from the mean arrival
               against 47.05 ps
ir             static drop VDD 6.15% (43 mV) and VSS 3.81% (26.7 mV) at the queue RAM in the centre of
               the strip, against 1.5%
drc            the shapes missing from the GDS (below); M7.W.2, four markers on the four M7
               straps at the east end (x 584.5 to 592.8 um), which pdngen drew 0.736 um wide against
               the 0.544 um of the other 214 and the rule's 0.64 um
lvs            21,416 shapes of the database missing from the GDS, all at the SRAMs' M4 pins;
               1,024 n-wells with no tap (below)
crossings      ``reset/core_rst_n``: the raw resets reach the 16 reset pins of the partitions, which
               the check takes as black boxes
=============  ====================================================================================

Three of these need a word: two were faults of the project's files, fixed after the run, and the third is sign-off's own:

- 21,416 shapes of the database were missing from the GDS, all around the SRAMs' M4 power pins.
  They are the M4 enclosures of the grid's ``VIA45_1_2_58_58`` vias: the partition's DEF defines
  a via of the same name with a smaller enclosure, and reading the partition's GDS over the tile's
  let the partition's cell replace the tile's. The tile's own vias are now renamed before the
  partition's GDS is read (commit 8c48820); the via at 530.152, 190.992 um then has its full
  0.12 x 0.096 um enclosure. Before this cause was found, the GDS was changed to draw each SRAM
  from its LEF pins (metal and pin labels, as the kit draws its cells' pins) in place of an empty
  cell (commit 6e921d9); that alone left the same 21,416 shapes missing (the first recheck of lvs),
  and it stays, since it gives the chip team the memories' pins in the GDS. The GDS writer also
  leaves out its time stamps now, so that a rebuilt GDS equals the signed-off one byte for byte
  (commit 286b3b3); the partition's GDS, rebuilt by that change, was signed off again (below).
- The tile's configuration named no scheme for the resets that enter the partitions. A crossing
  entry now takes them as 'other', with the reason that the partition's own reset synchronizers
  stand behind each pin and are judged in the partition's run, and the reset entry keeps the
  top's own two resets, since the port resets enter the partitions alone (commits fecf34d and
  the next). ``signoff run --only crossings`` then passed its seven crossing items and failed the
  eighth only because the pending row for the reset item had become needless; the row is
  removed.
- The wells item counts the tile's own tap cells only. The project's check
  (``scripts/check_wells.py``) reproduces its figure when it counts the same way: with the tile's
  19,567 tap cells, 1,024 n-well pieces touch no tap, 128 in each partition; with the partitions'
  taps as well (28,783 in all) every one of the 4,102 n-well pieces touches one. The partition's
  own run passes wells on the same GDS. The item stands in ``signoff/pending`` as a 'tool:' row,
  and ``make check-wells-tile`` stands in for it.

After these changes the partition's GDS was rebuilt (same content, no time stamps) and its whole
sign-off run repeated (row port_gds_rebuild): ``SIGNOFF PASS sms_port: 27 passed``, with the same figures as in
``runs/signoff.csv`` (setup +16.0 ps, hold +3.8 ps, 3.92 mW), the record check now comparing
them. The tile's crossings check, rerun alone, passed its seven crossing items. The tile's lvs
and drc were rerun alone on the GDS with the pins drawn: lvs still missed the same 21,416
shapes, which led to the via cause above. On the GDS with renamed vias
(``signoff run --only lvs,drc``) lvs passes gds/wires, gds/cells, devices, ports, shorts and
opens (0 of 63,815 nets open), and fails only wells, which stands as the 'tool:' row above.
The drc part of that rerun did not finish. In the next session drc and lvs were run alone on the
same GDS (signoff 1.6d). drc, in 3,094 s on 432 of the 2,160 windows, passed gds/wires (its
pending row is removed), kept the four M7.W.2 markers, and found 294 markers of M4.S.2
(``Min. horizontal spacing between M4 : 40nm``, the first at 205.84, 184.43 um in the bank row),
which the whole run before the SRAM pins were drawn and the vias renamed did not have. The
markers read lie 24 to 48 nm inside a memory's west edge (bank 6 at x = 205.792 um, markers at
205.816 and 205.840 um), between the kit LEF's pin shapes at x = 0 to 0.024 um and its supply
stripes from 0.048 um, so the kit's abstract drawn as metal breaks the rule. They stand in
``signoff/pending``. lvs, in 598 s, passed 6 of 7 items and failed
only wells, the 'tool:' row.

Pin datatype recheck. A copy of ``flow/common/finish.py`` that drew the memories' pin shapes on
the pin datatype alone (40/251, no 40/0) streamed the same DEF again, outside the repository, and
drc and lvs ran alone on that GDS. lvs gave the same 6 of 7 (576 s), so sign-off traces the
memories' pins on that datatype too. drc (3,116 s, the same 432 windows) gave the same 294 M4.S.2
markers and the same four of M7.W.2. Sign-off's window of bank 6 holds the pin (205.792 to
205.816 um) and the stripe (from 205.840 um) as M4, and the tile's own wire into the pin ends at
its centre (205.804 um), 36 nm from the stripe, so any access to those pins lies in the gap. The
finish script was left as it is.

Flat timing
-----------

``make flat-timing`` read both levels' final netlists and SPEFs in OpenSTA, each mode at SS and FF
(about 12 minutes a session):

================  ==========================================  ==========================================
mode, corner      setup                                       hold
================  ==========================================  ==========================================
func SS           -469.9 ps, 6,229 endpoints                  +12.2 ps
func FF           -160.4 ps, 9 endpoints                      -6.1 ps, 4 endpoints (the banks' scan paths)
shift SS          +238.2 ps                                   -55.7 ps, 581 endpoints
shift FF          +521.7 ps                                   -83.1 ps, 975 endpoints
================  ==========================================  ==========================================

The worst func path runs from the read register to a partition's egress buffer through the read
bus described above. The shift hold misses lie inside the partitions, from the ingress FIFO's
storage (port clock) to the ingress data register (core clock), at -19.7 to -55.7 ps at SS in each
of the eight. In shift both clock pins of a partition carry scan_clk, and the partition's own
shift SDC times them as one clock with no skew between its two pins, which is where its +3.8 ps
came from; at the tile the two pins are fed through different muxes and trees, and in shift the
port clock pins arrive up to 112 ps apart from one another (below). The partition's shift hold
needs the skew between its pins as a margin, or the tile's shift trees need to match.

Own reports and simulations
---------------------------

``make clock-report-tile`` (flat, with both levels' SPEF) fails in both modes. In func at SS the
latest core_clk flop is at 570.8 ps from the root (595 ps budget), each partition's tree is 192.6
to 193.4 ps with 26.0 ps of skew (255 and 70 ps), and the port trees 113.3 to 116.2 ps with
60.4 to 61.2 ps of skew (350 and 80 ps); it fails the core_clk pins of the partitions at 350.8 to
362.6 ps against 310 ps, and the spread across the hierarchy, 266.6 ps at SS and 190.8 ps at FF
against 100 ps. In shift the scan clock reaches the partitions' core_clk pins at 764.0 to
775.9 ps, the latest flop at 963.9 ps, and the port trees spread 87.6 to 112.2 ps against 80 ps.
Its slew column has no limit, since the SDCs of this run set no transition limit.

``make area-report-tile`` passes: hold buffers 6.55% of the top's cell area (func 6.00%, shift
0.55%) against 10%, no SLVT cell.

On the final netlist ``make scan-shift-tile`` passes all 18 chains (with the partitions'
chains), and ``make reset-unknowns-tile`` passes 17 of 17.

Fixes for the next run
----------------------

Committed, each rebuilding the tile from its floorplan or its grid:

- ``set_max_transition 320`` in both tile SDCs, so that placement and global-route repair see the
  slew that sign-off's electrical check holds every pin to, the abstract's pins included
  (dcb3949);
- the resistance-aware layer assignment in the two incremental global routes as well (dcb3949);
- M7 straps not snapped to the tracks (14ace86). Snapped, pdngen widened the last four to
  0.736 um, failed 81 M2-to-M7 stacks (``PDN-0110``) and dropped 56 (``PDN-0195``); a probe of the
  grid stage on the same floorplan without the snap gave 224 straps of 0.544 um, no failed stack
  and 20 dropped.

A run of the flow at dcb3949 started from the floorplan in a separate work tree; at its clock
stage setup was -8.7 ps and hold +9.9 / +6.9 ps (estimates), and its global route was still
running when this record was written. A second, at 14ace86, started from the floorplan later.

Not yet done, each read from this run: a stronger grid for the strip's memories (the queue RAM
sits 43 mV down; the SRAM grid feeds each memory through M6 straps 20 um apart); clock slew at the SRAM and bank-register leaves; buffers on the 13 input
ports; the shift-mode skew between each partition's clock pins; and a repair after the detailed
route, which needs the route and the repair in one session (above).
