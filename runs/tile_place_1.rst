Tile placement and global route: first floorplan
================================================

``make place-tile route-tile timing-tile`` placed the top on the placed partition's abstract (LEF
and Liberty of run ``port_place_3``) in a clean clone of commit 3dece76, with the tile flow of
commit af0304b, on four threads (about 7 minutes to placement, 18 minutes of global route with
five rip-up rounds). The top's own logic synthesized to 21,305 cells (52,767 um2 including the
SRAMs and partitions as black boxes) against the planned 18,000.

.. image:: tile_place_1.png

Floorplan
---------

The die is 585.2 x 292.2 um: four partitions of 140.2 um with 8.08 um channels in each row, north
row R0 and south row MX, each flush with its tile edge, and a 150 um strip between the rows. The
16 banks stand in one row in R0 in bank order with 10 um channels inside the bank groups, and the
queue RAM sits in the 92.9 um gap at the centre. ``make check-floorplan-tile`` passed every item
but one: the eight partitions have no halo or placement blockage around them (the banks and the
queue RAM have). The two top chains hold 1,826 and 1,825 flops with one lockup latch each, and the
16 partition chains pass through the tile's scan ports.

Timing
------

At SS in func, with ideal clocks and placement parasitics, the top's own core paths meet with
56.6 ps to spare (``u_read_reg.g_slice[3].slice_data_reg[63]/D``, the read register at the bank
outputs). The worst endpoint is a test port::

   0.0  u_port3/port_clk
 359.8  u_port3/scan_out[0] (sms_port)
 924.7  five BUFx6f and one BUFx3 along the strip
 931.8  scan_out[6] (out)      required 841.0     slack -90.8 ps

In func the scan outputs are bounded like every other asynchronous output, by the 941 ps crossing
bound less 100 ps, and partition 3's chain end has to cross the whole tile to the west edge. The
next run either bounds the scan ports in func by their 4.0 ns scan budget, with the reason in the
SDC, or places the partitions' scan pins and the tile's scan ports so that the wire is short.

=================================  ==================
setup WNS at SS (func)             -90.8 ps (scan_out[6])
worst functional endpoint          +56.6 ps
TNS                                -90.8 ps
=================================  ==================

Global route
------------

.. image:: tile_place_1_congestion.png

The global route did not converge: 100,529 overflow after five rip-up rounds, almost all of it on
the horizontal layers in the middle of the strip.

=====  ============  ===========  ==========
layer  direction     usage        overflow
=====  ============  ===========  ==========
M2     horizontal    66.9%        23,204
M3     vertical      52.7%        1,772
M4     horizontal    66.2%        53,198
M5     vertical      43.8%        813
M6     horizontal    62.4%        21,427
M7     vertical      15.9%        115
=====  ============  ===========  ==========

The partitions block M1 to M6 over their whole outline, so every horizontal wire of the top runs
in the 150 um strip. Each partition's 2,048 bus bits leave its inner edge in bank order and must
reach banks in all four columns, and the read register's 1,024 outputs reach eight partitions. The
floorplan does not fence the crossbar's stages into the planned bands above and below the bank
row, and nothing makes the read bus one trunk with taps, so the placer is free to let write bits
cross the strip more than once and to fan the read bits out separately to each partition (individual
nets have not been traced yet to show which of the two dominates). The overflow confirms the
design review's finding 9 at this floorplan: the strip needs its crossbar stages fenced into the
bands and the read bus built as a trunk before the tile can be routed. An earlier version of this
record said that a 200 um strip gave more overflow. That was wrong: the 124,530 overflow seen
then came from a 150 um strip with routability-driven placement. Run tile_place_3 measures 150,
175 and 200 um strips, and 200 um brings the overflow down to 1,743.

Not run: the tile's clock tree, detailed routing, flat timing and IR drop.
