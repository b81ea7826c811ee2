Partition placement: outline at 1:2
===================================

The first placement (``port_place_1``) kept the partition 120 um wide, as the first floorplan of
the tile assumed, and the measured cell area then gave an outline of about 1:1.4. The
requirements ask for about 1:2 at 52% utilization, and the 120 um width was only a consequence of
the tile's first estimate, so the flow now sizes the outline from the cell area and the aspect ratio.
The tile grows to four partitions of 140.8 um and three 8 um gaps, about 587 um wide.

``make place-port abstract-port picture-port`` at commit bb53b9d (RTL of ea2259b), four threads,
4 min 11 s.

.. image:: port_place_2.png

=========================  ===================  ===================
figure                     port_place_1         port_place_2
=========================  ===================  ===================
core                       117.8 x 81.5 um      138.6 x 69.1 um
die                        120.0 x 83.7 um      140.8 x 71.3 um
aspect (width : height)    1.43                 2.0
cell area for sizing       4,981.2 um2          4,981.2 um2
placed cells               24,567               24,661
setup WNS at SS (func)     +20.6 ps             -44.5 ps
setup TNS                  0                    -1,363 ps
hold WNS at FF             -6.4 ps              +2.4 ps
=========================  ===================  ===================

The wider, shorter outline stretches the bus pin edge from 120 to 141 um, and the egress flit mux
now spreads further from the egress FIFO. Every failing endpoint is a ``u_egress_fifo.storage_reg``
D pin, reached from ``u_egress.flit_index_reg`` through the select fanout and seven gates of the
48:1 flit mux (worst arrival 918.0 ps against 873.5 ps required). The miss is within the 47 ps
that this stage allows, but it is taken out in the RTL by registering the selected flit ahead of
the FIFO write, since a clock tree and its skew only add to it.

Not run: clock tree, routing, extraction, hold repair and IR drop.
