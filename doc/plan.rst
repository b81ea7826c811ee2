aude-sms plan
=============

Design
------

aude-sms is the eight-port shared-memory switch tile of the accelerator interconnect chip, in
ASAP7 at a core clock of 1.0625 GHz. Each port is one 53.125 Gb/s lane (64-bit flits at
830.08 MHz), and the tile carries 425 Gb/s when every port runs at full load.

The tile registers each link pin once on the port clock (``sms_link_stage``), and a port
partition (``sms_port``) registers the link flits at its pins on its own port clock and
crosses them into core_clk through an 8-deep asynchronous FIFO. Its assembler collects 16 flits
into one of CELL_BUFFERS ingress buffers, checks the framing and looks up the output port in a
64-entry route table. Complete cells are offered to the top in arrival order through a 1,024-bit
output register. On the way out, the partition captures a cell from the top's read register into
one of its CELL_BUFFERS egress buffers, and a serializer moves it flit by flit through an egress
FIFO back to the port clock.

The top (``sms_tile``) stores every cell across sixteen 256x64 single-port banks, one 64-bit slice
per bank, all sixteen at one address. A slot arbiter alternates write and read slots on
successive core cycles and grants each round-robin over the eight ports, so the tile writes one
cell and reads one every two core cycles (544 Gb/s of slot capacity for 425 Gb/s of load). A
256-bit free map allocates cells, and eight pointer queues of 64 entries share one 64x64 two-port
register file, one byte lane per output. Egress credits, one per free egress buffer, keep the top
from reading a cell that its output has no room for. A request and acknowledge register port on
cfg_clk reaches the route tables, the counters and the tile registers.

The interface specification gives the ports, registers, protocols and reset rules. This document
gives the sizes, floorplan, clocking and budgets, and derives the main margins.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - level
     - module
     - instances
   * - top
     - ``sms_tile``
     - one, with 16 ``fakeram_256x64`` banks and one ``fakeregfile_64x64`` queue RAM
   * - partition
     - ``sms_port``
     - ``u_port0`` to ``u_port7``, hardened once and placed eight times with no parameter
       override


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - clock
     - source
     - period
     - mode
   * - core_clk
     - tile port, from the chip PLL
     - 0.941 ns
     - func
   * - port0_clk to port7_clk (port_clk in the partition)
     - tile ports, one per link layer
     - 1.2045 ns (830.08 MHz +100 ppm)
     - func
   * - cfg_clk
     - tile port
     - 10 ns
     - func
   * - scan_clk
     - tile port
     - 10 ns
     - shift

The constraints use the +100 ppm port period, which is the shortest. In shift mode
(scan_mode = 1, scan_en = 1) clock muxes at the tile select scan_clk for the core tree, each port
clock and cfg_clk, so every flop shifts on scan_clk. The partition sees only its core_clk and
port_clk pins, and its shift constraints create scan_clk on both.


Slot pipeline
-------------

Edges of core_clk are counted from the edge e0 that registers the grant. Write slots fall on even
edges and read slots on odd ones. Both pipelines reach the banks two edges after the grant, so
the banks write on even and read on odd edges, and the queue RAM is written on even edges (write
e2) and read on odd ones (read e0). It therefore never sees a read and a write in one edge.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - edge
     - write slot
     - read slot
   * - before e0
     - partition pin flops hold wr_req and wr_dest, wr_data stable. Eligibility is formed from the
       registered request, destination, full flag and free flag.
     - queue RAM read address settles from the grant logic
   * - e0
     - grant, cell address and destination queue registered
     - grant registered, queue RAM captures the head of the granted queue, head advanced,
       reserved and readable counts lowered, credit taken
   * - e1
     - free-map bit cleared, tail and reserved count advanced, crossbar output into the bank
       write-data registers, address register loaded
     - queue RAM lane into the bank address register
   * - e2
     - banks write, queue RAM writes the entry, entry counted readable
     - banks read, rd_valid flop of the owning partition set
   * - e3
     -
     - read register captures, cell set free in the free map, partition registers rd_valid
   * - e4
     -
     - egress buffer captures rd_data

The free-map clear, the tail and the reserved count take effect at write e1 rather than at the
grant, which keeps their updates out of the write grant cycle. Until the clear, the allocated cell
is masked out of the lowest-free search. The full flag is registered at the odd edge between two
write slots and counts the write still pending, so the next write slot sees the exact reserved
count. The ports see no difference. The message and pipeline models still raise the reserved count
at the grant, as this table did before the move, and that gap is listed under Protocol models.

A new entry is first granted for reading at e3, after the queue RAM holds it, and its bank read
comes at e5, after its bank write at e2. A freed cell is written again at e7 at the earliest. The
grant and the queue RAM read address must settle in one cycle from registered inputs, which is
the top's first critical path (estimated at about 630 ps at SS, not measured yet). A stage may be
added on either side only if the two grant-to-bank latencies stay equal or differ by an even
number of edges.

A port granted in one write slot is not eligible in the next one, because its request takes three
edges to fall (partition captures wr_gnt at e1, drops wr_req at e2, top pin flop at e3). A port
needs a write slot only once in about 20 core cycles, so this costs nothing. A grant that
discards a cell for a full queue counts as a grant for this rule and for the round-robin, which
moves on to the port after the one granted. The round-robin position is updated in the cycle
after each grant.


Credit loop and egress FIFO depth
---------------------------------

An output sends without a gap only if the refill of a freed egress buffer reaches the port before
the port has sent everything it holds. The loop is counted from the edge r at which the serializer
writes flit 16 of a cell into the egress FIFO and sets the rd_credit flop.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - step
     - cycles
     - time
   * - partition rd_credit flop, top pin flop, credit counter
     - 3 core
     - 2.82 ns
   * - wait for a read slot (parity)
     - 1 core
     - 0.94 ns
   * - up to seven other outputs ahead in the round-robin, two cycles each
     - 14 core
     - 13.17 ns
   * - read grant to egress capture (e0 to e4)
     - 4 core
     - 3.76 ns
   * - flit register, first FIFO write
     - 2 core
     - 1.88 ns
   * - FIFO write pointer into port_clk and the first tx flop
     - 3 port
     - 3.61 ns
   * - FIFO read pointer back into core_clk before flit 16 could be written
     - 3 core
     - 2.82 ns
   * - loop
     -
     - 29.02 ns

The last row counts the serializer's own wait. In steady state the FIFO is full, so flit 16 of a
cell enters only when the port pops the flit DEPTH places before it, and the core sees that pop
three core cycles later. At that moment the port still holds the DEPTH flits in the FIFO, the
CELL_BUFFERS - 1 cells in its other buffers, and the flit in its tx register, which is
16 (CELL_BUFFERS - 1) + DEPTH + 1 flits at 1.2047 ns each. The other buffers are full by the time
the serializer reaches them if one buffer's turnaround (the 24-cycle loop to the first write plus
15 cycles to write the rest of the cell, 39 cycles or 36.70 ns) fits in CELL_BUFFERS cell times
of 19.28 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 14 14 16

   * - CELL_BUFFERS, FIFO depth
     - port holds
     - time
     - loop
     - slack
     - turnaround slack
   * - 3, 8
     - 41 flits
     - 49.39 ns
     - 29.02 ns
     - 20.37 ns (21 cycles)
     - 21.13 ns
   * - 2, 16
     - 33 flits
     - 39.76 ns
     - 29.02 ns
     - 10.73 ns (11 cycles)
     - 1.85 ns
   * - 2, 8 (not used)
     - 25 flits
     - 30.12 ns
     - 29.02 ns
     - 1.10 ns (1 cycle)
     - 1.85 ns

Both configurations in use cover the loop with room, so EGRESS_FIFO_DEPTH is 8 at three buffers
and 16 at two. At two buffers the turnaround slack of 1.9 ns is small, because one buffer must be
refilled and written out within two cell times. The ingress FIFO needs no such count, since the
assembler reads a flit every core cycle and its 8 entries cover the pointer round trip at
+100 ppm. The workload run checks for gaps between cells at full load.


Partition size and outline
--------------------------

The partition was first counted by hand at both legal values of CELL_BUFFERS, and the first
synthesis then counted both (run port_synth_1). The rule was to keep the value nearest the planned
26,000 placed cells and to add no logic to reach a size. At three buffers the partition
synthesized to 26,170 cells (4,324 um2), 170 from the plan, and at two to 28,851 cells, so
CELL_BUFFERS stays 3 and EGRESS_FIFO_DEPTH 8. Two buffers save 1,528 flops, but the 16-entry
egress FIFO and its read mux bring in more buffers and inverters than the flops save. The egress
flit register added later raises the count to 26,288 cells (run port_place_3).

The hand count of flops was:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - flops
     - CELL_BUFFERS = 3
     - CELL_BUFFERS = 2
   * - ingress buffers (1,024 each)
     - 3,072
     - 2,048
   * - wr_data output register
     - 1,024
     - 1,024
   * - egress buffers (1,024 each)
     - 3,072
     - 2,048
   * - ingress FIFO (65 bits x 8)
     - 520
     - 520
   * - egress FIFO (65 bits x depth)
     - 520
     - 1,040
   * - route table (64 x 4)
     - 256
     - 256
   * - counters (6 x 32)
     - 192
     - 192
   * - link registers, configuration pins and cfg_rdata
     - 208
     - 208
   * - pointers, synchronizers, control
     - 250
     - 250
   * - flops in all
     - 9,114
     - 7,586

The flops came within about 100 of this count, but the other cells (buffer and flit muxes, FIFO
read muxes, route lookup, counters, register read mux, clock gates and fanout buffers) came to
17,157 at three buffers against the estimated 7,800, and to 21,366 at two against 6,900 (run
port_synth_1). Synthesis maps the flops to DFFHQNx1, and the floorplan swaps them for SDFHx1 scan
flops (0.3645 um2) before anything is placed, which is why the outline is sized from the area
after the swap.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - plan's estimate
     - measured
     - run
   * - flops, three buffers
     - 9,114
     - 9,013
     - port_synth_1
   * - cells, three buffers
     - about 16,900
     - 26,170
     - port_synth_1
   * - flops, two buffers
     - 7,586
     - 7,485
     - port_synth_1
   * - cells, two buffers
     - about 14,500
     - 28,851
     - port_synth_1
   * - cells with the egress flit register
     -
     - 26,288
     - port_place_3
   * - cell area after the scan swap, three buffers
     - about 4,260 um2
     - 4,981 um2
     - port_place_2
   * - core area at 52%
     - 8,190 um2
     - 9,579 um2
     - port_place_2
   * - outline
     - 120 x 68 um
     - 140.8 x 71.3 um
     - port_place_2

The requirements ask for an outline of about 1:2 at 52% utilization. The first placement (run
port_place_1) still took the 120 um width from the tile's hand estimate, and with the measured
area that came out at about 1:1.4. The width now follows from the partition's own area. At 52%
the 4,981 um2 of cells need a core of 9,579 um2, and a width of twice the height gives
sqrt(9,579 / 2) = 69.2 um, which is 256 rows of 0.27 um (69.12 um). The width is then
9,579 / 69.12 = 138.6 um on the site grid, and a 1.08 um margin on each side gives a die of
140.8 x 71.3 um (run port_place_2). Because the width is set by the partition, the tile has grown
to fit four partitions in a row (see Floorplan).

The outline meets setup at SS in func. Placed, the worst slack was -3.9 ps on the one path to
scan_out[1] (run port_place_3). After the clock tree and its timing repair the setup WNS was
+17.7 ps, and at global route +7.5 ps with no overflow on any layer (run port_clock_1).

The inner long edge carries 2,133 pins: the write and read buses (2,048), the configuration bus
(76), the core-side control pins (8) and core_clk. They sit on alternating M3 and M5 tracks, now
in about 141 um, which is about 15 pins per um against 18 in the estimate. The outer edge carries
the 132 link pins, port_clk and port_rst_n, and the six scan pins sit on the west edge.

The top's own logic was planned at 18,000 placed cells and estimated by hand at about 30,000. The
first tile synthesis counted 21,305 cells (run tile_place_1), 18% over the plan. The placed count is
not measured yet.


Floorplan
---------

The tile is four partitions wide. Each column steps by a multiple of 0.144 um, the common pitch of
M3 and M5, so that every copy of the partition has its pins on the tile's tracks, and this widens
the 8 um gaps to about 8.1 um. The tile is therefore four partition widths and three 8.1 um gaps
wide, and two partition heights and a 150 um central strip tall, which the flow rounds up to the
0.192 um pitch of M4 and M6. On the partition abstract of run port_place_3 (140.2 x 71.0 um) the
die is 585.2 x 292.2 um (run tile_place_1), and the tile figures in this section come from that
run.

The north row holds ``u_port0`` to ``u_port3`` in R0 with their link pins on the north edge, and
the south row ``u_port4`` to ``u_port7`` mirrored (MX) with their link pins on the south edge.
Each partition is flush with its tile edge, and the rows are flush with the west and east edges.
The gaps between the partitions carry only the clock pins and core_rst_n.

The strip between the rows holds one row of the 16 banks (16.72 x 42 um each, R0, pins on the west
edge on M4, with M1 to M4 blocked over them), four under each partition column in bank order. Each
bank has a channel of at most 10 um on its west side for its address, write-data and read
registers and the last crossbar stage. The first two crossbar stages (north or south, then column
pair) sit in logic bands above and below the bank row, so that no vertical cut of the strip
carries more than 1,024 write bits. The arbiter, free map, queue control and the queue RAM
(8.36 x 28 um) sit at the centre of the strip, between bank groups 1 and 2, and the register port
at its west end with the cfg and scan pins on the west edge. The scan_in and scan_out pins of the
chains of the four eastern partitions (2, 3, 6 and 7) sit on the strip's east edge instead: from
the west edge, partition 3's second chain end missed its functional bound of a core period less
100 ps by 43.6 ps (run tile_clock_5).

Each partition orders its write and read bus pins by bank index, west to east, so that a bit
leaves the partition near the column of its bank group. About 2,300 horizontal signals cross the
middle of the strip (1,024 write bits, 1,024 read bits, configuration and control) against about
3,400 M4 and M6 tracks in 150 um after straps, and over the banks only M6 runs east to west. The
strip's height is set by these wires.

In the first tile placement the top's functional paths met setup at SS in func with 56.6 ps to
spare, and the only failing endpoint was a scan output in func (-90.8 ps, run tile_place_1), which
now carries the scan budget in func and leaves no failing endpoint (+58.1 ps, run tile_place_2). Its
first global route did not fit. After five rip-up rounds 100,529 overflow remained, nearly all of
it on the horizontal layers:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - layer
     - overflow
   * - M4
     - 53,198
   * - M2
     - 23,204
   * - M6
     - 21,427
   * - M3
     - 1,772
   * - M5
     - 813
   * - M7
     - 115
   * - all layers
     - 100,529

The count of crossing signals above did not predict this, and the tile does not route at this
floorplan. The congestion of finding 9 of the Design review is real here, and that finding stays
open until the tile is re-planned. The flow now keeps a 200 um strip, which brings the overflow
down to 1,743, 1,027 of it on the port clock nets that must reach the partitions' port_clk pins
on their outer edges (run tile_place_3). The die is then 587.5 x 342.6 um, and the tile's height
is not final until its global route is clean.


Boundary timing
---------------

Every partition pin of the write, read and configuration buses, wr_gnt, rd_valid and rd_credit is
driven by a flop or captured into a flop next to the pin, on both sides. The core period is split
between the levels and budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - path
     - partition
     - top
   * - core buses, out of and into the partition
     - 40% of 0.941 ns, 376 ps (its SDC sets 565 ps outside)
     - 60%, 565 ps for the wires and the crossbar
   * - link input
     - from the tile's link flop, one port cycle
     - 783 ps at the tile port, the wire to the tile's link flop
   * - link output
     - to the tile's link flop, one port cycle
     - the wire from the tile's link flop, 783 ps outside the tile

The link budgets count from the mean clock arrival at the tile's own registers, and sign-off
leaves a partition's registers out of that mean, so without a register of its own on the link
the tile counts them from its clock pin. The partition's pin flops then sit behind the scan clock
mux and the partition's port tree: in run tile_clock_3 port1_tx_data[39] reached the tile pin
560 ps after the clock pin at SS (168 ps to the partition's port_clk pin, 391 ps in the
partition) against 385 ps, and every rx input needed about 190 ps of hold delay at FF. So each
link pin meets a flop of the tile (``sms_link_stage``), and the partition's own link budget (783
less 60 ps, its SDC) is kept, with a full port cycle to the tile's flop in fact.

Setup uncertainty (30 ps core, 36 ps port) comes out of what is left. The write path from a
partition pin through the three crossbar stages was estimated at 450 to 550 ps at SS, against
565 - 30 = 535 ps, so it is the boundary path to watch (not measured yet). The register and scan
ports have 4.0 ns of input and output delay on cfg_clk and scan_clk.


Clock trees
-----------

The core tree is built at the tile from a root on the north edge, in the channel between
``u_port1`` and ``u_port2``, so that the tree starts at the tile's centre. The partitions'
core_clk pins are balanced against the top's own flops and the SRAM clock pins. The limits hold at
SS with the 5% late derate, so the budget is set on latest arrivals:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - budget
   * - root to each partition's core_clk pin, scan clock mux included
     - at most 310 ps
   * - partition pin to its latest flop
     - at most 255 ps (mean about 220 ps, skew at most 70 ps)
   * - root to latest flop with derate
     - (310 + 255) x 1.05 = 593 ps, against 595 ps
   * - skew across the hierarchy
     - at most 100 ps
   * - skew inside a partition
     - at most 80 ps (budget 70 ps)

The top's own flops and the SRAM clock pins are placed in the same arrival window, about 530 ps
mean, so that boundary paths see at most 100 ps of skew. Each port tree is the partition's own,
from its port_clk pin, with at most 350 ps of insertion and 80 ps of skew. The tile's link flops
have a tree of their own after the port clock's mux, so the link budgets count from them, and
the partition's port_clk pin hangs on that tree's root. In shift, scan_clk runs every tree
through its mux and every port is timed from one mean arrival over all the top's registers, so a
chain of buffers at the root of the cfg tree and of each link flop tree (ahead of the partition's
port_clk pin) brings that tree's mean arrival to the core tree's at SS, and the scan clock reaches
each of the ten muxes through a buffer of its own beside the gate that selects it, with a chain
of delay buffers ahead of it so that every mux's output comes at the same time. Each port
clock's scan mux sits at the tile beside its link pins.

The partition's trees are built from SLVT buffers with SLVT clock gates, because an RVT tree put
the latest core flop 323 ps after the pin, against 255 ps. At global route the latest core flop
is 219 ps after the pin (mean 203 ps, skew 31 ps) and the port tree's latest flop 135 ps (skew
32 ps), on estimated parasitics (run port_clock_1). The tile's tree is not built yet.

Hold uncertainty is 8 ps on every clock in both modes, and hold is checked at FF as well as SS.
Hold buffers may take at most 8% of a partition's cell area and 10% of the top's, in both modes.
They are expected on the read bus (8,192 partition inputs from one read register), at the 1,184
bank inputs, and on shift paths between the port and core trees. SLVT cells are limited to 35% of
cells.


Power grid
----------

Each partition routes signals and supplies on M1 to M6. Its grid is M1 and M2 rails under the rows
with M5 and M6 straps, and its VDD and VSS pins are its M6 straps. The tile routes on M1 to M7 and
adds M7 straps over everything, joined to the partitions' M6 pins, and its supply pins are the M7
straps. The SRAMs' M4 supply pins are joined by M5 straps of a macro grid. The static IR-drop
limit of 3% is shared as 1.5% at each level, because the drops of the two levels add, with each
SRAM taken at 3.5 mW. The IR drop of either level is not measured yet.


Scan
----

Every functional flop has a synchronous reset so that it maps to a scan flop. Only the reset
synchronizers' flops stay out of the chains, and their outputs are forced released while
scan_mode = 1. Clock gates take scan_en on their test enable. Each partition has two chains, each
crossing its port and core domains, with a lockup latch at each change of domain because the two
trees deliver scan_clk with different insertion. The top has two chains of its own, which cross
the core and cfg domains and the link flops' eight port domains with lockup latches in the same
way. Chain 2p+c is chain c of partition p
on scan_in[2p+c] and scan_out[2p+c], and chains 16 and 17 are the top's.

At three buffers a partition chain was estimated at about 4,560 flops and a top chain at about
1,700 (from a hand count of about 3,400 top flops). The stitched chains hold 4,525 and 4,524 flops
with one lockup latch each in the partition (run port_route_2), and 2,354 and 2,353 flops with nine
lockup latches each at the top (run tile_place_5, with the link flops), so a full load takes
about 45 us at 10 ns. The flow stitches the chains, and a shift simulation through every chain
checks them.

In shift the scan ports have 4.0 ns of input and output delay on scan_clk, and the functional
outputs keep that budget. The functional inputs are timed as asynchronous inputs in shift, bounded
by 6.0 ns (the scan period less the scan ports' budget) with no hold check: with scan_en at 1
every scan flop takes its scan input, so no functional input's value is stored. The shift simulation gives every functional input a new random value each cycle and
checks every chain bit by bit. With those checks in, the top's shift repair had added about 4,700
hold buffers, most on the link inputs, whose flops take their clock about 100 ps after the mean
of scan_clk's registers (run tile_clock_7).


Protocol models
---------------

Two models in the Murphi language check the protocols of the plan exhaustively at small sizes.
The cell-store model (``model/cell_store.m``) works at the level of messages between the
partitions and the store, and the slot pipeline model (``model/slot_pipeline.m``) at the level of
single core_clk edges. Both are checked with rumur on four threads by ``make model``, which runs
outside CI, takes about four minutes in all and gives each model a 300 s timeout. Idle fields
(bank data of free cells, empty queue RAM entries, invalid pipeline stages, empty message slots)
are left undefined, and rumur stops on a read of an undefined value, so such a read counts as a
data error. A broken copy of each model was seen to fail within a second (see below).

In the cell-store model the ingress sends a write request, and the store answers with a grant, or
with a discard when the queue is full. On the read side the store grants a read against a
credit and sends the read data. The egress captures it, returns a credit, and discards cells
while its output port is in reset. A message that arrives in a state that does not expect it is
an error, for example a grant with no request open, read data with no free egress buffer, or a
credit return above CELL_BUFFERS.

In the slot pipeline model one rule firing is one core_clk edge, and each firing chooses the
partitions' inputs (whether a partition loads a cell and for which output, and whether its egress
frees a buffer). The model holds both columns of the Slot pipeline table, the exclusion of a port
from the write slot after its grant, the discard at a reserved count of QUEUE_DEPTH, write slots
on even and read slots on odd edges, the free bitmap with its registered lowest-free index, the
reserved and readable counts, head and tail, the wr_req and wr_dest pin flops, the wr_gnt pulse,
the partition dropping or reloading wr_req at e2, rd_valid from its e2 flop through the partition
register at e3 to the capture at e4, and rd_credit through its flop and the top's pin flop into
the credit counter.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - check
     - cell store
     - pipeline
     - rule
   * - ownership
     - yes
     - yes
     - every cell is held exactly once (free, being written, in a queue, or being read)
   * - data and order
     - yes
     - yes
     - a list of expected cells per output, compared as each cell leaves (sent or discarded)
       or at egress capture
   * - credits
     - yes
     - yes
     - between 0 and CELL_BUFFERS. The cell-store model also checks that credits are conserved
       across the store, reads, messages, buffers and returns.
   * - queue counts
     - yes
     - yes
     - readable <= reserved, reserved - readable = writes in flight (cell store), and
       tail = head + reserved (pipeline)
   * - deadlock
     - yes
     -
     - rumur's stuttering check, and an invariant that some protocol rule is enabled while work
       is pending. The stuttering check is valid because each output port enters reset only once.
   * - bank write against a granted read
     -
     - yes
     - no bank write to a cell whose read is granted and whose bank read (e2) is not done
   * - queue RAM
     -
     - yes
     - no read and write at one edge, no read of an entry before its write, no overwrite of an
       unread entry
   * - banks
     -
     - yes
     - writes only on even edges, reads only on odd ones
   * - crossbar
     -
     - yes
     - never samples a partition that holds no cell
   * - round-robin bound
     -
     - yes
     - an eligible write request is granted in fewer than NUM_PORTS write slots

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 16 8 8

   * - model
     - sizes
     - states
     - rules fired
     - time
     - result
   * - cell store
     - 2 ports, 3 cells, queue depth 2, CELL_BUFFERS = 2
     - 7,987,530
     - 55,883,824
     - 121 s
     - no error
   * - slot pipeline
     - 2 ports, 3 cells, queue depth 2, CELL_BUFFERS = 1
     - 5,899,200
     - 22,044,832
     - 114 s
     - no error

The figures are from ``make model``. Each model leaves things out, and these are not checked by
either:

* Cell store: the core reset and the register port, the ingress drop reasons, the restart of an
  unfinished cell on the port side, and more than one reset per output port. rumur's liveness
  property was not decided, because its second phase did not finish within the five-minute limit,
  and the work-pending invariant stands in for it.
* Slot pipeline: a fourth cell (at four cells the run passed 18 million states in 280 s without
  finishing), CELL_BUFFERS = 2, resets, the eight-port round-robin itself, and the contents of
  the partition's buffers.
* Both models raise the reserved count at the grant (e0), as the plan did before the RTL moved
  the reserved count, the tail and the free-map clear to write e1. The move is not modelled, and
  only the RTL assertions on the queue counts and the free map check it, in the testbench runs.

What the models found
~~~~~~~~~~~~~~~~~~~~~

Neither model found a fault in the plan. The one counterexample came from the pipeline model's
own wait-bound counter, which counted a port's request in the write slot right after its grant.
At that slot the pins still show the old request and the port is not eligible. The trace was:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - 0
     - port 1 loads a cell for output 0
   * - 2
     - port 1 granted
   * - 4
     - port 1 drops wr_req, port 0 loads a cell for output 1
   * - 6
     - port 0 granted
   * - 8
     - both ports load cells for output 0. Port 0 is excluded but was counted as waiting.
   * - 10
     - port 1 granted. Port 0's count reaches 2 and the check fails.

The counter now skips the slot right after a grant, and the wait bound starts at the first write
slot in which the pins show a new request.

The two broken copies fail as expected. Without the exclusion from the next write slot (finding 1
of the Design review), port 1 is granted at edge 2, drops wr_req at 4 and is granted again at 4
from its stale pin flop, and at edge 5 the crossbar samples a partition that holds no cell. With a
grant that ignores a full queue, the reserved count exceeds QUEUE_DEPTH.

The plan left some points open, and the models assume these, as does the RTL:

* The reserved and readable counts both drop at read e0, when the head advances.
* "A free cell exists" is the valid bit of the registered lowest-free index.
* A discard grant counts as a grant for the rule on successive write slots and for the
  round-robin, which moves to the port after the one granted.
* The read round-robin runs over the outputs.
* The store keeps granting reads to an output in port reset, whose egress discards them and
  returns the credits.
* A bank's rd_out changes on every access, so the read register must capture at exactly e3.
* The wait bound starts at the first write slot in which the pins show a new request.

Each counterexample has a testbench run or an RTL assertion that covers it in the RTL. The
assertions run in every testbench run.

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - counterexample
     - testbench run
     - RTL assertion
   * - wait bound: one port sends cells back to back (next cell loaded at e2 with wr_req kept
       high) while another sends single cells
     - ``+test=random +seed=1`` (ports with gaps of 0 to 15 flits between cells),
       ``+test=workload``
     - ``sms_slot_arbiter``: no eligible port waits through eight write slots
   * - second grant of a single cell: one port sends one cell and then nothing
     - ``+test=errors`` and ``+test=random +seed=1``, whose cells are separated by idle cycles,
       so wr_req falls at e2 after each grant. The scoreboard flags a duplicated or misrouted
       cell.
     - ``sms_slot_arbiter``: no port granted in two successive write slots. ``sms_ingress``:
       wr_gnt only for a pending request.
   * - full queue: a cell for a queue at QUEUE_DEPTH while cells are free
     - ``+test=oversubscribe`` (queues of outputs 0 to 3 filled while cells for outputs 4 to 7
       are still written, then the queues of stopped outputs 4 to 7 filled and their
       DROP_QUEUE_FULL, QUEUE_LENGTH and FREE_CELLS checked)
     - ``sms_queue_ctrl``: reserved count never above QUEUE_DEPTH and never raised at it
