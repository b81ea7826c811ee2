aude-sms integration notes
==========================

aude-sms is delivered as one hard tile, ``sms_tile``, with its eight port partitions
(``sms_port``) and its 17 SRAMs inside. The chip places it 32 times. These notes list what the
chip team gets and what it must provide. The ports, registers and reset rules are in the interface
specification, and the floorplan and budgets in the plan.


Views
-----

The Makefile builds every view from a clean checkout. Nothing below is committed, since each view
is a build output.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - view
     - levels
     - contents
   * - GDS
     - tile, partition
     - routed tile with the routed partition placed eight times. The kit ships no layout for its
       SRAMs, so ``fakeram_256x64`` and ``fakeregfile_64x64`` are cells that hold only their LEF
       pins (metal on the drawing layer, names on the pin datatype), to be replaced by the
       memories' layout at chip assembly. The tile's vias carry the prefix ``sms_tile_`` so that
       they stay apart from the partition's vias of the same name.
   * - LEF
     - tile, partition
     - abstracts with pins and obstructions. The tile uses M1 to M7 and the partition M1 to M6.
   * - Liberty
     - tile, partition
     - timing models for each mode (func, shift) and corner (SS at 0.63 V and 100 C, FF), one
       file per mode and corner
   * - netlist
     - tile, partition
     - Verilog after the last ECO, with scan chains stitched
   * - SPEF
     - tile, partition
     - extracted parasitics for each corner
   * - SDC
     - tile, partition
     - the constraints of each mode, as used for sign-off

The tile is not signed off yet. Until it is, the views come from the best routed database, and the
project's README lists what is still open.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - clock
     - period
     - notes
   * - core_clk
     - 0.941 ns
     - from the chip PLL. Insertion inside the tile is at most 595 ps to the latest flop at SS.
   * - port<p>_clk, p = 0 to 7
     - 1.2047 ns
     - 830.08 MHz +-100 ppm, one from each link layer, each asynchronous to the rest. The tile's
       constraints use 1.2045 ns.
   * - cfg_clk
     - 10 ns
     - register port, asynchronous
   * - scan_clk
     - 10 ns
     - used only in shift mode

Each link's rx and tx ports are timed against their own port clock, with 783 ps of input and
output delay outside the tile counted from the mean clock arrival at the tile's link registers.
Each link pin meets one flop of the tile (``sms_link_stage``) on its port clock, so a flit spends
one port cycle more in the tile in each direction than in the partition alone. The register and
scan ports have 4.0 ns outside. In func the scan outputs carry nothing that is read, so the tile
bounds them as asynchronous outputs, at 6.0 ns from any register, with no hold requirement. The chip's timing of the link layer should take the
tile's Liberty, which carries the tile's own insertion delay.


Resets
------

core_rst_n, port0_rst_n to port7_rst_n and cfg_rst_n are active low and may be asserted and
released asynchronously and in any order. The minimum assertion is 10 ns for core_rst_n and each
port reset and 80 ns for cfg_rst_n. Each reset passes a reset synchronizer in every clock domain
that it clears, so every clock that a reset clears must run for that minimum while the reset is
asserted, before it is released. A port reset may be asserted while its port clock is stopped. At
power-up all resets are asserted together and held for at least 80 ns with every clock running.

An output whose port clock stops while its port reset is released keeps the cells queued for it,
up to 64 of the 256 store cells. At most three port clocks may therefore be stopped without their
port resets at one time. With four, the store is full and traffic between the other ports stops
until one of them restarts or is reset. A link that stays down is held in port reset.

A port reset must also reset the framing of the link layer on that port, because after a port
reset the tile assumes that the next flit in either direction starts a new cell. The other resets
need nothing from the link layer.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - pins
     - side
   * - link 0 to 3 (rx, tx), port0_rst_n to port3_rst_n
     - north edge, on the pins of partitions ``u_port0`` to ``u_port3`` from west to east
   * - link 4 to 7, port4_rst_n to port7_rst_n
     - south edge, on the pins of ``u_port4`` to ``u_port7`` from west to east
   * - port0_clk to port3_clk
     - north edge, in the gaps between the partitions (port0_clk and port1_clk between
       ``u_port0`` and ``u_port1``, port2_clk between ``u_port1`` and ``u_port2``, port3_clk
       between ``u_port2`` and ``u_port3``)
   * - port4_clk to port7_clk
     - south edge, in the gaps of the south row in the same order
   * - core_clk, core_rst_n
     - middle of the north edge, in the gap between ``u_port1`` and ``u_port2``
   * - cfg_*, scan_clk, scan_en, scan_mode, scan_in and scan_out of chains 0 to 3, 8 to 11, 16
       and 17
     - west edge, across the strip
   * - scan_in and scan_out of chains 4 to 7 and 12 to 15 (partitions 2, 3, 6 and 7)
     - east edge, across the strip
   * - VDD, VSS
     - M7 straps over the whole tile

Each port clock enters in the gap nearest its partition's port_clk pin, so the clocks of ports 0
and 1 (and of ports 4 and 5) share a gap. The link pins are on M3 and M5 and the clock pins on M5.
The tile's die is 593.3 x 350.2 um, with a 200 um strip and a 4 um channel round the partition
rows that holds the link flops (run tile_place_4 and the floorplan after it); every pin lies
wholly inside it.


Modes
-----

The tile has two modes. In func, scan_mode and scan_en are 0. In shift, both are 1 and clock
muxes at the tile select scan_clk for the core clock, every port clock and cfg_clk. scan_mode is
static and also forces every reset synchronizer released. There are 18 scan chains: chain 2p+c is
chain c of partition p on scan_in[2p+c] and scan_out[2p+c], and chains 16 and 17 belong to the
top. Shift is the only scan mode that is timed. Capture is not constrained or signed off.

Shift may be entered with the functional clocks running or stopped. It leaves the functional state
undefined, so after shift, with scan_mode and scan_en back at 0, every reset is asserted together
as at power-up before functional use.


Estimates
---------

The SRAM views of the kit have a typical corner only. Timing through the banks and the queue RAM
is therefore taken from that view with a 10% derate at SS and FF, and every figure that rests on it
(the bank read and write paths, the queue RAM address path, and the tile Liberty arcs through
them) is an estimate. The static IR-drop analysis takes each SRAM at 3.5 mW rather than a measured
power. The tile Liberty times the partitions by their own Liberty views, so paths inside a
partition are left out of the tile's slack, and flat timing across the hierarchy is a separate run.
The tile's die size comes from run tile_place_1, and its placed setup slack (+58.1 ps at SS in
func, with ideal clocks) from run tile_place_2. The tile's routed timing, power and IR drop are not
measured yet.
