Shift hold of the partition against skew between its clock pins
===============================================================

In shift the tile drives both clock pins of a partition from scan_clk, through different muxes and
trees. The partition's shift SDC declares one clock on both pins, so its flow repairs hold with no
skew between them. At the tile the core_clk pins come later than the port_clk pins, and flat timing
of tile_route_4 found shift hold misses inside every partition (-55.7 ps at SS, -83.1 ps at FF),
from the ingress FIFO's storage (port clock) to the ingress data register (core clock).

This run measured how much skew the signed-off partition tolerates. OpenSTA read the routed
partition of release_3 (final database and SPEF, FF and SS) with its shift SDC, and
``set_clock_latency -source`` on the core_clk port stood in for a core pin that comes later than
the port pin by the given amount. The script ran in a scratch work tree and is not part of the
flow.

=========  ===========================  ===========================
skew       FF hold WNS, endpoints < 0   SS hold WNS, endpoints < 0
=========  ===========================  ===========================
0 ps       +3.8 ps, 0                   +43.5 ps, 0
30 ps      -26.2 ps, 123                +23.0 ps, 0
60 ps      -56.2 ps, 137                -7.0 ps, 18
90 ps      -86.2 ps, 140                -37.0 ps, 122
120 ps     -116.2 ps, 140               -67.0 ps, 136
=========  ===========================  ===========================

At 90 ps of skew the failing endpoints at FF are the 64 bits of ``u_ingress.flit_data`` and
``flit_last`` (D pins of scan flops, which take SI in shift), the first stages of the two pointer
synchronizers (8), and the port's tx outputs (66) and scan_out[0], whose budgets count from the
mean register arrival that the added latency also moves. The first group has 3.8 ps of hold at FF
with no skew, so any skew above that fails it.

The tile delivered about 90 ps of skew at FF in tile_route_4. The partition needs that skew as a
margin of its own shift hold repair, declared in its shift SDC as a source latency on the core_clk
pin with the reason, and the tile then needs an own check that its two pins stay within it. That
changes the partition's netlist and views, so it waits for the next rebuild of both levels.
