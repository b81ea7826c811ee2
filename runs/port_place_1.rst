Partition placement: first run of the flow
==========================================

``make place-port`` ran synthesis, floorplan and placement of ``sms_port`` from a clean clone of
commit e58d278 (RTL of 6f8fa16) in 2 min 59 s of wall time on four threads, with 1.2 GB at
most. A second run in the working checkout gave a placed database equal to it byte for byte.

.. image:: port_place_1.png

Floorplan
---------

The outline is sized from the cell area that the scan swap leaves: 4,981.2 um2 at 52%
utilization in a core 117.828 um wide, which takes 302 rows. The die is 120.0 x 83.7 um, so the
measured cell area gives an outline of about 1:1.4 rather than the planned 1:2, and two rows of
partitions with the 150 um strip make the tile about 317 um tall. The grid has M1 and M2 rails
and a VDD and VSS strap pair every 5.4 um on M5 and on M6. There are 608 taps and 604 end caps.

The inner (south) edge carries 2,133 pins: bank b's 128 bus bits in the b-th sixteenth, wr_data
on M3 and rd_data on M5, and the configuration and control pins in the two middle sixteenths on
either side of ``core_clk``. The 134 link pins alternate M3 and M5 on the north edge, and the
six scan pins sit on M4 in the middle of the west edge.

Scan and placement
------------------

The swap made 8,981 flops SDFHx1 and left the 32 synchronizer flops plain. The stitch then
built two chains of 4,491 and 4,490 flops with one lockup latch each. ``repair_design``
inserted 195 buffers, and the placed design holds 24,567 cells in 4,929 um2 (51%).

Timing at SS in func, with ideal clocks, scan flops, clock gates, derates and uncertainty:

=====================  ========
setup WNS              +20.6 ps
setup TNS              0 ps
hold WNS at FF         -6.4 ps
=====================  ========

The worst setup path runs from ``u_egress.flit_index_reg[1]`` through three buffers of its
fanout tree and seven gates of the egress flit mux to ``u_egress_fifo.storage_reg[155]/D``
(arrival 853.9 ps, required 874.5 ps). The only hold miss runs from ``scan_in[0]`` with its
minimum input delay of 0 to the SI pin of the chain's first flop, and is left to hold repair
after the clock tree.

``signoff run signoff/sms_port.toml --early build/sms_port/place.odb`` gave SIGNOFF PARTIAL,
with placement, constrained, exceptions and sdc passing. Lock passed in the working checkout and
was not applicable in the clone, which has no locked copies beside it.

What failed on the way
----------------------

The stitch first stopped with ``FLW-0716 scan stitch: u_egress.drain_pointer_reg[0] is already
stitched``. The timing-driven placer had rebuffered that flop's output and left SI on a
buffered branch of its own QN. The placement script now puts every SI back on its QN net before
the stitch.

An early run with ``set_false_path -from scan_in`` and ``-to scan_out`` in func failed
``constrained`` (no input or output delay on the scan ports) and ``exceptions`` (the two false
paths matched no path). The scan ports now carry the bus budget in func, and the run passed.

The flow's own endpoint check at first read only the count line of ``check_setup``. It now reads
the listed endpoints with ``-verbose`` and stops when their number differs from the count. On
the SDC without scan port delays it listed ``scan_out[0]``, ``scan_out[1]`` and the two chain
heads' SI pins, and a constraint on a missing port stopped ``read_constraints`` with FLW-0802.

The crossings check was run alone on the placed netlist, from a scratch copy of the
configuration whose database was ``place.odb``. Without entries it listed 1,099 crossings; with
the ``[[crossing]]`` entries now in the configuration it passed, the entry for ``scan_out`` in
func being taken on its reason alone.

Not run: clock tree, routing, extraction, hold repair and IR drop.
