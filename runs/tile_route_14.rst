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
4.074 um. Placement was running at landing, in its routability rounds (1,096.6 of overflow after
12 rounds), so no figure of this layout is claimed here. The tile still needs about 4 hours to
its GDS and views, and then its whole sign-off run (1 h 46 min in run tile_route_13), the
reset-spread check, the hand-off check and the own checks.

The hand-off check was seen to fail while the tile had no final views: ``make -o abstract-tile
handoff-tile`` listed the tile's GDS, LEF, four Liberty models, netlist and SPEF as missing
(``hand-off views: 8 missing``) and stopped with an error.
