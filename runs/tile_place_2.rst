Tile placement: scan outputs bounded by their scan budget
=========================================================

In run tile_place_1 the only failing endpoint of the placed tile was ``scan_out[6]`` in func
(-90.8 ps): partition 3's chain ends in its port domain, and the path to the tile's west edge was
bounded like a crossing by one core period. Only a tester reads the scan outputs, and only in
shift, where they are timed on scan_clk against the 4.0 ns scan budget. Commit e476909 bounds the
port-clock paths to ``scan_out`` in func by that budget (10 ns less 4.0 ns), with the reason in
the SDC. The core-clock paths to ``scan_out`` keep their 100 ps output delay on a core period.

``make timing-tile`` in a clean clone of commit e476909 (the SDC change reruns the floorplan and the
timing-driven placement), four threads, 7 min 45 s. The global route was not rerun.

===================================  ==============  ==============
figure (SS, func, ideal clocks)      tile_place_1    tile_place_2
===================================  ==============  ==============
setup WNS                            -90.8 ps        0 (no failing endpoint)
worst core_clk endpoint              +56.6 ps        +58.1 ps (scan_out[7])
worst functional register endpoint   +56.6 ps        +71.1 ps (free map)
===================================  ==============  ==============

``signoff run signoff/sms_tile.toml --early build/sms_tile/place.odb`` gave SIGNOFF PARTIAL with
placement, constrained, exceptions and sdc passing. The tile still overflows at global route (run
tile_place_1), so this placement is not taken further.
