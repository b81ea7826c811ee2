Repeaters on the partition clock tree
=====================================

The partitions' core_clk pins come about 80 ps over the plan's 310 ps at SS. The hand-built tree
in ``flow/sms_tile/clock.tcl`` has four BUFx12f stages after the clock mux's own buffer, with
wires of 85 to 127 um between them, and at the clock stage of tile_place_6 those wires took 16 to
46 ps each with input slews up to 143 ps. This run tried shorter wires. Every hop of the same
tree (root to branch, branch to pair, pair to pin) was cut into stages of at most 90 um, with a
buffer of its own 8 um in front of each partition pin, so the path to each pin has six BUFx12f
after the mux's buffer instead of four. It ran the clock stage alone (``clock.tcl``), four
threads, in a separate work tree on the placement of tile_place_6 at commit c528002.

==========================================  ===================  ===================
figure (placement parasitics)               tile_place_6         this run
==========================================  ===================  ===================
stages after the mux's buffer               4                    6
core_clk pins, SS latest / earliest         391.4 / 389.8 ps     393.4 / 391.8 ps
core_clk pins, FF earliest                  234.9 ps             217.5 ps
port_clk pins, SS                           374.4 to 379.8 ps    the same
func setup WNS / TNS after the trees        -38.0 / -152.9 ps    -37.8 / -147.2 ps
func hold WNS after the trees               +7.6 ps              +7.6 ps
==========================================  ===================  ===================

Each of the new stages took 33 to 38 ps in the buffer and 14 to 16 ps in its wire, so the shorter
wires saved in the wires what the added buffers cost. At SS the pins came 2 ps later. At FF they
came 17 ps earlier, since less of the path is wire, which the fast corner does not shorten.

The tree's length is set by the floorplan. The root stands beside the clock mux near the north
edge, 428 to 430 um (Manhattan) from the farthest south partition pins, and a balanced tree must
reach those pins, so every path covers about 420 um after the root and about 490 um after the mux.
At the 0.55 to 0.6 ps/um that both trees reach on M5, buffers included, that is 230 to 250 ps of
the budget before the mux (54 ps) and its buffer (40 to 45 ps) are counted. Estimates use M5's
resistance for clock wires. The routed pins of tile_route_4 came at 350.8 to 362.6 ps, where the
estimates of the later clock stages read 391 to 398 ps. The layers that the router chose for
these nets were not read.

The flow keeps the four-stage tree. The partition pins stay in ``signoff/pending``
(``tile_partition_clock_pins``) with the routed figure. Three trees have now missed 310 ps:
tile_clock_2's (446 ps, estimate), the present one (350.8 to 362.6 ps routed in tile_route_4) and
this one (393.4 ps, estimate). What is left is wire resistance, which needs these nets held to M6
and M7, or a root nearer the middle of the tile, which the floorplan places at the north edge.
