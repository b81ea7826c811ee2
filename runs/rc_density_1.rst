Wire capacitance against track density
======================================

The routed tile of run tile_route_6 read its worst setup paths about 150 ps worse after
extraction than at global route, on long write-data and read-data wires across the strip, while
the partition's extracted wires lie at or below the platform's per-layer estimate (run
port_rc_1). We suspected coupling: the strip carries the 1,024-bit read-data bus to eight
partitions and eight 64-bit write-data buses, and its global route needed the layers derated to
reach zero overflow, so many of its wires run next to neighbours on both sides.

A short script in a scratch folder wrote a DEF of straight 100 um wires on each layer from M2 to
M7 at its minimum width, as a single wire, as 21 wires on every second track and as 21 wires on
every track, and OpenROAD extracted it with the platform's rules (``extract_parasitics
-ext_model_file rcx_patterns.rules``). The table gives the middle wire's total capacitance, ground
and coupling, per micron:

=======  ==============  ===========  ====================  ===============  ==============
layer    platform        single wire  every second track    every track      every track /
         (fF/um)         (fF/um)      (fF/um)               (fF/um)          platform
=======  ==============  ===========  ====================  ===============  ==============
M2       0.185           0.063        0.109                 0.210            1.14
M3       0.154           0.064        0.114                 0.216            1.40
M4       0.189           0.067        0.124                 0.245            1.30
M5       0.172           0.067        0.128                 0.250            1.45
M6       0.176           0.095        0.127                 0.267            1.52
M7       0.147           0.083        0.126                 0.267            1.81
=======  ==============  ===========  ====================  ===============  ==============

The platform's figure lies between half and full occupancy of the neighbouring tracks. A wire in
a bus routed on adjacent tracks therefore carries 1.3 to 1.8 times the capacitance that the
global route's estimate gives it, most of all on M6 and M7, which only the tile's long wires use,
while the partition's sparser wiring comes out below the estimate, as run port_rc_1 found.

This explains how the strip's long wires can be slower routed than estimated, but it does not
size the gap: the experiment has no wires on the layers above and below, and the share of each
long wire that runs between two neighbours is not known. No change to the flow follows from it
alone. The tile's global route now writes its estimate as SPEF, and ``make compare-paths-tile``
times the routed tile's worst paths on both sets of parasitics with the load of every stage, which
gives the factor on the tile itself.
