aude-sms interface
==================

aude-sms is an eight-port shared-memory cell switch tile. Each port receives 64-bit flits from
its link layer, groups 16 of them into a 128-byte cell, looks up the cell's output port in its own
64-entry route table and offers the cell to the top. The top writes the cell into a 256-cell store,
queues its address for the output, and later reads it back into a register that every partition
sees. The partition of the output port captures the cell and sends it back out as 16 flits. This
document gives what a testbench sees at the tile's ports and registers, and what each partition
sees at its own pins.


Figures
-------

These are the numbers that verification uses. The sections below give the rules behind them.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - figure
     - value
     - note
   * - core_clk period
     - 0.941 ns
     - 1.0625 GHz
   * - port<p>_clk period
     - 1.2047 ns nominal
     - 830.08 MHz +-100 ppm (1.2045 to 1.2048 ns), each port asynchronous to the others
   * - cfg_clk and scan_clk period
     - 10 ns
     - asynchronous to every other clock
   * - flits per cell, flit width
     - 16, 64 bits
     - 1,024 bits per cell
   * - cells in the store (NUM_CELLS)
     - 256
     -
   * - output queue depth (QUEUE_DEPTH)
     - 64 entries
     - one queue per output
   * - route table entries per port
     - 64
     -
   * - cell buffers per partition and direction (CELL_BUFFERS)
     - 3
     - legal values 2 and 3, set in sms_pkg
   * - credits per output at reset
     - CELL_BUFFERS
     -
   * - write grant to bank write
     - 2 core_clk edges
     - limit 5
   * - read grant to egress buffer capture
     - 4 core_clk edges
     - limit 6
   * - round-robin wait of an eligible port
     - at most 16 core cycles
     - for write and for read slots
   * - slot rate
     - one cell written and one read every two core cycles
     - 544 Gb/s of slot capacity
   * - throughput at full load
     - 425 Gb/s
     - eight ports at 53.125 Gb/s
   * - latency of a cell alone (no other cell at its input or for its output), flit 16 at the rx
       pin to flit 1 at the tx pin
     - 20.1 to 51.7 ns
     - at least 5 port and 15 core cycles. At most 7 port and 18 core cycles (25.4 ns) with a late
       synchronizer at each crossing and one cycle to the next write slot, and 7 port and 46 core
       cycles with seven ports ahead in each round-robin as well. A free cell is assumed.
   * - spacing of flit 16 at the rx pins for two cells alone at different inputs to leave one
       output in that order
     - at least 16.0 ns
     - 17 core cycles. Cells closer together may leave in either order.
   * - minimum reset assertion
     - core_rst_n 10 ns, port<p>_rst_n 10 ns, cfg_rst_n 80 ns
     - see Resets
   * - register port access
     - cfg_ack rises 3 cfg_clk edges after cfg_req is captured
     - see Register port


Tile ports
----------

The tile ``sms_tile`` has separate scalar and vector ports for each link (p = 0 to 7), not arrays.
Inputs on a clock are sampled at its rising edge, and outputs on a clock come from flops clocked by
it. The link ports get 783 ps of input and output delay at the tile, and the register and scan ports
4.0 ns. Each link pin meets one flop of the tile on its port clock, so a flit takes one port cycle
more each way than the partition alone: an rx flit reaches the partition's pin one cycle after
the tile's pin, and a tx flit leaves the tile one cycle after the partition's pin.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - name
     - width
     - dir
     - clock
     - meaning
   * - core_clk
     - 1
     - in
     -
     - core clock for the top and the core side of every partition
   * - core_rst_n
     - 1
     - in
     - async
     - core reset, active low
   * - port<p>_clk
     - 1
     - in
     -
     - clock of link p, from its link layer
   * - port<p>_rst_n
     - 1
     - in
     - async
     - reset of link p, active low
   * - port<p>_rx_data
     - 64
     - in
     - port<p>_clk
     - received flit
   * - port<p>_rx_valid
     - 1
     - in
     - port<p>_clk
     - a flit is present on port<p>_rx_data
   * - port<p>_rx_last
     - 1
     - in
     - port<p>_clk
     - the flit is the last of its cell (qualified by rx_valid)
   * - port<p>_tx_data
     - 64
     - out
     - port<p>_clk
     - transmitted flit
   * - port<p>_tx_valid
     - 1
     - out
     - port<p>_clk
     - a flit is present on port<p>_tx_data
   * - port<p>_tx_last
     - 1
     - out
     - port<p>_clk
     - the flit is the last of its cell
   * - cfg_clk
     - 1
     - in
     -
     - register port clock
   * - cfg_rst_n
     - 1
     - in
     - async
     - register port reset, active low
   * - cfg_req
     - 1
     - in
     - cfg_clk
     - access request, four-phase
   * - cfg_write
     - 1
     - in
     - cfg_clk
     - 1 for a write, 0 for a read
   * - cfg_addr
     - 16
     - in
     - cfg_clk
     - word address
   * - cfg_wdata
     - 32
     - in
     - cfg_clk
     - write data
   * - cfg_ack
     - 1
     - out
     - cfg_clk
     - access done
   * - cfg_rdata
     - 32
     - out
     - cfg_clk
     - read data, valid while cfg_ack is high (0 after a write)
   * - scan_clk
     - 1
     - in
     -
     - shift clock for every flop when scan_mode = 1
   * - scan_mode
     - 1
     - in
     - static
     - 1 selects scan_clk for every clock and bypasses the reset synchronizers
   * - scan_en
     - 1
     - in
     - scan_clk
     - shift enable, also the test enable of every clock gate
   * - scan_in
     - 18
     - in
     - scan_clk
     - chain inputs. Chain 2p+c is chain c of partition p, chains 16 and 17 are the top's.
   * - scan_out
     - 18
     - out
     - scan_clk
     - chain outputs, numbered as scan_in

The modes are functional (scan_mode = 0, scan_en = 0) and scan shift (scan_mode = 1,
scan_en = 1). Everything below describes the functional mode. In the RTL the chains are not yet
stitched, so scan_out[15:0] carry the partitions' scan_out pins, which are tied low, and
scan_out[17:16] are tied low. The flow stitches the chains.


Link interface
--------------

Framing
~~~~~~~

A flit is transferred at a port clock edge where valid is 1. Flits are numbered 1 to 16 within a
cell. A cell is exactly 16 flits, with last = 0 on flits 1 to 15 and last = 1 on flit 16. Cycles
with valid = 0 may fall anywhere, between cells and inside them, because the link layer has no
ready signal and the tile never stalls it. Bits [5:0] of flit 1 select the route table entry of
the cell. The tile forwards all 16 flits unchanged, flit 1 first.

Flit n of a cell is carried in bits [64n-1 : 64n-64] of the 1,024-bit cell on the write and read
buses, so flit 1 is bits [63:0].

Receive
~~~~~~~

Each partition checks the framing of every cell on its rx link and drops a cell whole when one of
these holds:

* Early last. rx_last = 1 on flit 1 to 15. The flits up to and including that last are dropped,
  and the next flit starts a new cell.
* Missing last. Flit 16 has rx_last = 0. Everything up to and including the next flit with
  rx_last = 1 is dropped, and the flit after it starts a new cell.
* No ingress buffer. All CELL_BUFFERS ingress buffers hold a complete or filling cell when flit 1
  arrives. An ingress buffer stays allocated until its cell is granted by the top.
* Invalid route. The route table entry that flit 1 selects has its valid bit clear. Such a cell
  holds no ingress buffer. Its flit 1 is written into the free buffer before the route is known,
  and nothing after it, so the buffer stays free for the next cell.

A dropped cell is counted once, by the first reason in the order framing, no buffer, route
(RX_DROP_FRAMING, RX_DROP_NO_BUFFER, RX_DROP_ROUTE). For example, a cell with an invalid route that
also finds no free buffer counts in RX_DROP_NO_BUFFER only, and a cell with an invalid route and an
early last counts in RX_DROP_FRAMING only. A cell with correct framing, a free buffer and a valid
route is counted in RX_CELLS when its 16th flit arrives and is offered to the top. Every cell that
arrives outside a reset is therefore counted exactly once, in RX_CELLS or in one of the three
drop counters.

A missing last is counted in RX_DROP_FRAMING when flit 16 reaches the assembler, and a port reset
that cuts the run after that point drops the rest of the run without taking back the count. Flit
16 reaches the assembler at most 2 port and 4 core cycles (6.2 ns) after the tile's link flop
samples it at the rx pin, so a port reset asserted later leaves the run counted once. A port reset
asserted inside that window may reach the core side first, and the run is then dropped without
being counted. Either outcome is allowed there.

Complete cells are offered to the top in the order they arrived, so a cell that waits for a free
cell in the store holds back the cells behind it on the same input.

Transmit
~~~~~~~~

Each output sends its cells in the order their writes were granted. Cells from one input to one
output therefore leave in their arrival order. The 16 flits of a cell leave on 16 consecutive
port clock cycles with tx_valid = 1 and tx_last = 1 on flit 16. tx_valid is 0 between cells while
no cell is ready, and tx_data and tx_last are 0 in every cycle with tx_valid = 0. At full load an
output whose queue is never empty sends its cells with no idle cycle between them.

The only other flit that the tile sends is the closing flit after a core reset (see Resets).


Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase request and acknowledge on cfg_clk. The host raises cfg_req with
cfg_write, cfg_addr and cfg_wdata, and must hold all four unchanged until it sees cfg_ack high.
The tile performs exactly one access and raises cfg_ack, with cfg_rdata carrying the read data (0
for a write). The host then drops cfg_req, the tile drops cfg_ack, and the host may start the next
access once it sees cfg_ack low. cfg_ack and cfg_rdata come from flops. cfg_rdata holds its value
until the next rise of cfg_ack, or until cfg_rst_n clears it to 0.

In the table, c0 is the cfg_clk edge after which the host drives the request, and each side
captures what the other drove at the following edge.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - edge
     - host
     - tile
   * - c0
     - drives cfg_req = 1 and the request fields
     -
   * - c1
     -
     - captures cfg_req = 1 and the fields. The request crosses into core_clk, and the core side
       performs the access and holds its result, all before c2.
   * - c2, c3
     -
     - the acknowledge crosses back through two cfg_clk flops
   * - c4
     -
     - drives cfg_ack = 1 and cfg_rdata
   * - c5
     - captures cfg_ack = 1 and cfg_rdata, drives cfg_req = 0
     -
   * - c6
     -
     - captures cfg_req = 0
   * - c9
     -
     - drives cfg_ack = 0
   * - c10
     - captures cfg_ack = 0 and may drive the next request
     -

cfg_ack rises at the third edge after the edge that captures cfg_req high, and falls at the third
edge after the edge that captures it low, unless a reset intervenes (see Resets). This holds in
every phase of cfg_clk against core_clk. Counted from c1, the cfg_sel strobe of the access (t in
Configuration bus) comes at the third core_clk edge and the core side completes at t+4, the
seventh edge, or the eighth when a synchronizer resolves late. That is at most 7.53 ns, always
before c2. After c6 the core side clears its acknowledge at the third core_clk edge (at most
3.76 ns). An access takes 10 cfg_clk cycles when the host answers at once. The host must not drop
cfg_req before cfg_ack has risen, except when it asserts cfg_rst_n, and must not raise it again
before cfg_ack has fallen.

Address map
~~~~~~~~~~~

cfg_addr is a word address, and each address holds one 32-bit register.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cfg_addr
     - target
   * - 0x0000 + 0x400 p + r
     - register r (0x000 to 0x3FF) of partition p (0 to 7). cfg_addr[15:13] = 0,
       cfg_addr[12:10] = p, cfg_addr[9:0] = r.
   * - 0x2000 to 0xFFFF
     - tile registers at the addresses below. Every other address in this range reads 0 and
       ignores writes.

Examples: route entry 5 of partition 3 is at 0x0C05, RX_CELLS of partition 7 at 0x1D00 and
DROP_QUEUE_FULL of output 2 at 0x2012.


Registers
---------

Partition registers
~~~~~~~~~~~~~~~~~~~

Offsets r within a partition's 0x400 words. Counters are 32 bits wide, read only, wrap from
0xFFFF_FFFF to 0, and are cleared only by core_rst_n. Writes to read-only registers are ignored,
unused bits read 0, and every offset not listed reads 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 10 48

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000 to 0x03F
     - ROUTE[0..63]
     - RW
     - 0
     - [3] valid, [2:0] output port. Entry i is selected by flit 1 bits [5:0] = i.
   * - 0x100
     - RX_CELLS
     - RO
     - 0
     - [31:0] complete cells with a valid route offered to the top
   * - 0x101
     - RX_DROP_FRAMING
     - RO
     - 0
     - [31:0] cells dropped for an early or a missing last
   * - 0x102
     - RX_DROP_ROUTE
     - RO
     - 0
     - [31:0] cells dropped for an invalid route entry
   * - 0x103
     - RX_DROP_NO_BUFFER
     - RO
     - 0
     - [31:0] cells dropped because no ingress buffer was free at flit 1
   * - 0x104
     - TX_CELLS
     - RO
     - 0
     - [31:0] cells whose 16th flit entered the egress FIFO
   * - 0x105
     - TX_DISCARDED
     - RO
     - 0
     - [31:0] cells discarded at egress while the port was in reset
   * - 0x106
     - STATUS
     - RO
     - see fields
     - [1:0] ingress buffers holding a complete or filling cell (reset 0), [5:4] full egress buffers
       (reset 0), [8] port reset seen in the core domain (1 while the core-side copy of the AND of
       core_rst_n and port_rst_n is in reset). A read sees it only during a port reset, since an
       access waits out a core reset.

Every cell read from the store for output o is counted exactly once, in TX_CELLS or in
TX_DISCARDED of partition o.

Tile registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 24 8 14 36

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x2000
     - ID
     - RO
     - 0x534D_0001
     - [31:0] tile identifier
   * - 0x2001
     - FREE_CELLS
     - RO
     - 256
     - [8:0] cells of the store not allocated (0 to 256)
   * - 0x2008 + o
     - QUEUE_LENGTH[o]
     - RO
     - 0
     - [6:0] readable entries in the queue of output o (0 to 64)
   * - 0x2010 + o
     - DROP_QUEUE_FULL[o]
     - RO
     - 0
     - [31:0] cells for output o granted and discarded because its queue was full
   * - 0x2018 + o
     - CREDITS[o]
     - RO
     - CELL_BUFFERS
     - [1:0] credits of output o (0 to CELL_BUFFERS)

Tile registers are cleared by core_rst_n. When the tile is idle, FREE_CELLS plus the sum of all
QUEUE_LENGTH values is 256, and RX_CELLS summed over the partitions equals the cells written plus
the sum of DROP_QUEUE_FULL.

Reads during traffic
~~~~~~~~~~~~~~~~~~~~

A read returns the value that the register held at one core_clk edge during the access. An event
counted at that edge or later shows in the next read. Which edge that is, relative to traffic at
the other ports, is free, so a testbench compares counters only when the tile is idle, or checks
that they never decrease between two reads.


Switching
---------

Slots and grants
~~~~~~~~~~~~~~~~

The top alternates write slots and read slots on successive core_clk edges, and grants each slot
round-robin over the eight ports. A port becomes eligible for a write slot when the top has
registered its request and one of these holds:

* its output queue's reserved count is below 64 and a free cell exists (normal write), or
* its output queue's reserved count is 64 (the cell is granted and discarded).

A port granted in one write slot is not eligible in the next write slot. A port is eligible for a
read slot when its output queue holds at least one readable entry and its credit count is above
zero. An eligible port is granted within 16 core cycles. The reserved count includes the writes
that are granted but not yet in the banks, and QUEUE_LENGTH counts only the readable entries, so a
register read can show 63 when a cell is discarded.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - queue full
     - The request is granted, no cell is allocated, nothing is written and DROP_QUEUE_FULL of
       that output is incremented. A full queue never blocks an input. An entry freed in a full
       queue goes to the next write grant for that output, so no input is promised a share. With
       steady traffic one input can take every freed entry.
   * - no free cell
     - A request for a queue that is not full waits, with the cell held on the write bus, until a
       cell is freed. A request for a full queue is still granted and discarded.
   * - credits at zero
     - The output's queue entries wait. No cell is read for an output without a free egress
       buffer, so egress never overflows.
   * - several ports eligible
     - Round-robin, starting after the port last granted in that kind of slot.
   * - write and read of the store
     - Never in one edge. Banks write on even and read on odd edges. A cell freed by a read can
       be allocated again only after its read has left the banks.
   * - credit returned and taken in one cycle
     - Both apply, so the count is unchanged.
   * - route write against a lookup of the same entry
     - A cell whose flit 1 is looked up in the core cycle of the write uses the old entry. The
       order between a register access and a cell is otherwise free, but a cell never sees a mix
       of old and new bits, and every cell whose flit 1 enters the partition after cfg_ack has
       risen for the write uses the new entry. A cell uses the entry found at flit 1 for all 16
       flits.
   * - register access during traffic
     - Served normally. See Reads during traffic.
   * - framing errors, invalid route, no free ingress buffer
     - Dropped and counted as in Receive, in the priority framing, no buffer, route.
   * - one output held in reset
     - Its cells are read and discarded at egress (TX_DISCARDED) and their credits returned, so
       its queue keeps draining. Traffic between other ports is not affected.
   * - output clock stopped without reset
     - Its credits run out, its queue fills to 64 and further cells for it are discarded
       (DROP_QUEUE_FULL). Because each such output holds up to 64 of the 256 store cells, at most
       three output clocks may be stopped without their port resets at one time. With four, the
       store is full and every input waits at its first cell for a running output until one of them
       restarts or is reset. A link that stays down is held in port reset. When the clock
       restarts, the held cells leave in order and traffic continues. If the port is reset
       instead, before or after the restart, its cells are discarded as for an output held in
       reset, and traffic continues after the release.


Partition ports
---------------

Each partition ``sms_port`` (instances u_port0 to u_port7) has these pins. Every pin of the write,
read and configuration buses, and wr_gnt, rd_valid and rd_credit, is driven by a flop or captured
into a flop next to the pin on both sides of the boundary.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - name
     - width
     - dir
     - clock
     - meaning
   * - port_clk
     - 1
     - in
     -
     - link clock (port<p>_clk, or scan_clk in shift)
   * - port_rst_n
     - 1
     - in
     - async
     - link reset
   * - rx_data, rx_valid, rx_last
     - 64, 1, 1
     - in
     - port_clk
     - received flits, registered at the pins
   * - tx_data, tx_valid, tx_last
     - 64, 1, 1
     - out
     - port_clk
     - transmitted flits, from flops
   * - core_clk
     - 1
     - in
     -
     - core clock (or scan_clk in shift)
   * - core_rst_n
     - 1
     - in
     - async
     - core reset
   * - wr_req
     - 1
     - out
     - core_clk
     - a complete cell is offered
   * - wr_dest
     - 3
     - out
     - core_clk
     - output port of the offered cell
   * - wr_data
     - 1024
     - out
     - core_clk
     - the offered cell, from a 1,024-bit output register
   * - wr_gnt
     - 1
     - in
     - core_clk
     - one-cycle grant of the offered cell
   * - rd_valid
     - 1
     - in
     - core_clk
     - one-cycle pulse, the next rd_data is for this partition
   * - rd_data
     - 1024
     - in
     - core_clk
     - read register, shared by all partitions
   * - rd_credit
     - 1
     - out
     - core_clk
     - one-cycle pulse per freed egress buffer
   * - cfg_sel
     - 1
     - in
     - core_clk
     - one-cycle access strobe
   * - cfg_write
     - 1
     - in
     - core_clk
     - 1 for a write
   * - cfg_addr
     - 10
     - in
     - core_clk
     - register offset r
   * - cfg_wdata
     - 32
     - in
     - core_clk
     - write data. Only [3:0] (a route entry) is registered, and [31:4] are not read.
   * - cfg_rdata
     - 32
     - out
     - core_clk
     - read data
   * - scan_en, scan_mode
     - 1, 1
     - in
     - static in func
     - as at the tile
   * - scan_in, scan_out
     - 2, 2
     - in, out
     - scan_clk
     - chains 0 and 1 of the partition, each crossing the port and core domains

Partition p's rx and tx pins connect to port<p>_rx_* and port<p>_tx_*, scan_in[c] to the tile's
scan_in[2p+c] and scan_out[c] to scan_out[2p+c]. Until the flow stitches the chains, scan_in is
not read in the RTL and scan_out is tied low.


Boundary protocols
------------------

All three buses run on core_clk. Edges are counted from the edge e0 that registers the grant or
the strobe.

Write bus
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - edge
     - partition
     - top
   * - k
     - loads wr_data and wr_dest, raises wr_req
     -
   * - k+1
     -
     - registers wr_req and wr_dest in its pin flops
   * - e0 (even, at least k+2)
     -
     - grant registered, wr_gnt flop of the port high for one cycle
   * - e1
     - captures wr_gnt
     - write-data registers capture wr_data through the crossbar
   * - e2
     - drops wr_req, or loads the next complete cell and keeps wr_req high with new wr_data and
       wr_dest
     - banks and queue RAM written, entry readable
   * - e3
     -
     - pin flops hold the new wr_req value

The partition holds wr_req, wr_dest and wr_data unchanged from k until the edge after it captures
wr_gnt, and never withdraws a request without a grant. The top never grants a port in two
successive write slots, because at the next write slot (e2) its pin flop still holds the old
request.

Read bus and credits
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - edge
     - top
     - partition
   * - e0 (odd)
     - read grant registered, head of the queue read, credit taken
     -
   * - e1
     - queue entry into the bank address register
     -
   * - e2
     - banks read, rd_valid flop of the owning partition high for one cycle
     -
   * - e3
     - read register captures the cell and drives rd_data until e5
     - registers rd_valid
   * - e4
     -
     - the egress buffer named by the fill pointer captures rd_data

rd_valid pulses reach a partition at least two cycles apart and only when it has a free egress
buffer. The partition pulses rd_credit for one cycle each time it frees an egress buffer, which is
when the 16th flit of the buffer's cell has entered the egress FIFO or when it discards the cell.
The top registers rd_credit and adds it to the output's credit count at the next edge. The count
starts at CELL_BUFFERS, is never above it and never negative.

Configuration bus
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - edge
     - top
     - partition
   * - t
     - cfg_sel of one partition high for one cycle, cfg_write, cfg_addr and cfg_wdata loaded
     -
   * - t+1
     - holds the fields
     - registers the pins
   * - t+2
     - holds the fields
     - performs the write, or loads cfg_rdata for a read
   * - t+3
     - captures cfg_rdata
     -

At most one cfg_sel is high in any cycle. cfg_write, cfg_addr and cfg_wdata are driven by one set
of flops shared by all partitions and change only at a strobe, so between accesses every partition
sees the fields of the last access. cfg_rdata holds its value until the next read and is unchanged
by a write. Accesses to a partition are at least four cycles apart. Tile registers are read inside
the top and do not use this bus.


Resets
------

Rules
~~~~~

core_rst_n, port<p>_rst_n and cfg_rst_n are active low and asynchronous. Each domain of each level
passes both the assertion and the release of a reset through its own reset synchronizer (two flops)
before any functional flop uses it, and the synchronizer's output is timed as ordinary data. Every
functional flop has a synchronous reset, so every flop of one domain takes the reset at the same
edge and leaves it at the same edge. The exceptions are the held words that cross between clocks
(the FIFO storage, and the register port's request fields and response), which have no reset,
because the two sides' resets reach them at different times. This matters where flops depend on each other across a reset,
such as the egress rd_credit flop and the buffer occupancy flops (a credit must be neither lost
nor counted twice). Clock gates open while their domain is in reset, so that gated flops are
cleared too. A port reset may be asserted while its port clock is stopped. Before a reset is
released, every clock that it clears must have run for the reset's minimum length while it was
asserted.

The domains of a partition are reset as follows:

* port domain: port_rst_n (the rx pin registers, the framing flags rx_in_cell and tx_cell_open,
  and the count of flits sent in the open cell), and the AND of core_rst_n and port_rst_n (the
  port ends of both FIFOs, the flag that reopens ingress FIFO writes at flit 1, and the tx output
  registers)
* core domain: core_rst_n (the assembler, buffers, serializer, route table and counters), and the
  AND of the two resets (the core ends of both FIFOs, the assembler's unfinished cell, the egress
  discard and STATUS[8])

Each of these is synchronized separately into the clock that uses it. Both ends of a FIFO are
therefore in reset while either raw reset is asserted, and their clearing is ordered. When one end
clears its pointer, the change must pass the other end's pointer synchronizer before the other end
can act on it, and by then the other end's own reset synchronizer has put it in reset. In numbers,
a synchronized reset takes effect at the second to fourth edge of its clock after the raw assertion
(the fourth when the first synchronizing flop goes metastable). The near end therefore clears its
pointer at least two of its own cycles after the assertion (1.88 ns for the core end, 2.41 ns for
the port end), which is after the far end's first edge. The far end's pointer synchronizer captures
the change at its second edge at the earliest, so its logic can act on it at its fourth edge at the
earliest, which is the latest edge at which its own reset takes effect, and the reset wins at that
edge. A pointer therefore never faces a stale partner, and a reset of one domain cannot replay or
overwrite FIFO entries.

The FIFO storage has no reset, and the read end reads it through a mux as held data. A word
changes only when the write end writes it, which it does only out of reset and only into an entry
that its copy of the read pointer shows as free. A word that the read end can still take is
therefore stable until the read end has taken it or is in reset itself, and between one end's reset
and the other's the read end takes only whole words written before the reset. On egress the cell
cut by a core reset ends with the last whole flit that the port end takes before its own reset,
and the closing sequence under Framing flags across resets then closes it. On ingress the core end
likewise takes only whole flits of the cut cell, which the assembler drops as described there.

The top and each partition synchronize core_rst_n separately. The sampling points of all their
core_clk synchronizers, clock arrival included, lie within one core period less the first stage's
setup and hold window of each other, so they see the reset at most one core edge apart, also when a
first stage goes metastable. Each raw reset path is bounded by one core period in the SDC, and the
spread is measured on the routed tile by ``make check-reset-spread``. Nothing is in flight across
the boundary at that point, because a pulse sent by the side still running is ignored by the side
in reset, and after a reset no request, read or credit exists until the queues and buffers fill
again. The register port starts its first access after a core reset at the first edge after the
top's release, and a partition registers that strobe one edge later, when its own release has
been seen too.

No transfer is accepted while the logic behind it is in reset:

* rx_* are ignored while the synchronized AND of core_rst_n and port_rst_n is seen in the port
  domain. A flit registered at the rx pins at one edge is written into the ingress FIFO at the
  next edge, and only if the FIFO's port end is out of reset at that edge.
* tx_valid is 0 from the first port_clk edge at which the synchronized AND is seen until its
  release is seen.
* While its end is in reset, the ingress FIFO reads as empty at the core side and the egress FIFO
  reads as full at the core side and as empty at the port side.
* A partition in core reset holds wr_req, rd_credit and cfg_rdata at 0 and ignores wr_gnt, rd_valid
  and cfg_sel. The top in core reset holds wr_gnt, rd_valid and cfg_sel at 0 and ignores wr_req and
  rd_credit.
* While cfg_rst_n is seen, cfg_ack is 0 and cfg_req is ignored. A request held high across the
  release is served once the register port leaves reset.

Framing flags across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

rx_in_cell is set by an rx flit with rx_last = 0 and cleared by one with rx_last = 1. The rx pin
registers and rx_in_cell are reset only by port_rst_n, so they follow the link at all times, also
while the ingress FIFO's port end is in reset. When that end leaves reset, the FIFO is written
again only from the first flit 1 in the pin registers, so after any reset the partition starts
receiving at the first whole cell.

tx_cell_open is set when a flit with tx_last = 0 is sent and cleared when one with tx_last = 1 is
sent, and only port_rst_n clears it, together with the count of flits sent in the open cell. If the
port side leaves a reset with tx_cell_open set, which happens only after core_rst_n alone cut a
cell on tx, it first sends one closing flit with tx_valid = 1, tx_last = 1 and tx_data = 0, as soon
as it leaves reset and before any flit of the next cell. The receiver then ends the fragment with
an early last and drops it as a framing error, so the next cell arrives whole.

When the fragment holds 15 flits, a closing flit alone would make it a well-framed cell whose flit
16 is zero. The port therefore sends one flit with tx_last = 0 and tx_data = 0 first, on the cycle
before the closing flit, and the receiver sees a missing last on flit 16 and drops everything up
to and including the closing flit. For example, a core reset that cuts a cell after flit 9 gives
one closing flit (10 flits in all), and one that cuts it after flit 15 gives two (17 flits in all).

A port reset also resets the link partner's framing, because the link layer resets with
port_rst_n. After a port reset both sides therefore start with a clean cell and no closing flit is
sent.

Count the first port<p>_clk edge after the release of port<p>_rst_n as edge 1. The partition's
pin registers take their first flit at edge 3, or at edge 4 when a reset synchronizer resolves
late, one edge after the tile's link flop sampled it at the rx pins, and the ingress FIFO's port
end is out of reset to take it at the next edge. The tile therefore receives every cell whose
flit 1 is sampled at the rx pins at edge 3 or later. rx_in_cell starts clear, so the first flit
that the pin registers take is treated as flit 1. A cell whose flit 1 they miss arrives as a
fragment that ends in an early last, and it is dropped and counted once in RX_DROP_FRAMING.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - reset
     - clears
     - survives
     - cells lost
   * - core_rst_n
     - the top (store allocation, queues, credits, arbiter, tile registers), and in every
       partition the core side (assembler, ingress and egress buffers, serializer, route table,
       counters) and the pointers of both ends of both FIFOs
     - the FIFO storage words, the rx pin registers, rx_in_cell, tx_cell_open and the count of
       flits sent in the open cell, the register port and a pending access, the SRAM contents (unreachable after the
       reset)
     - every cell in the store, the buffers and the FIFOs, every cell arriving on rx during the
       reset, the rest of a cell cut on rx (up to its last), and the cell cut on tx (closed by the
       closing flit)
   * - port<p>_rst_n
     - partition p's framing flags, link registers and the pointers of both ends of both FIFOs,
       and its assembler's unfinished cell. Its egress discards cells while the reset is seen.
     - the FIFO storage words, the whole core side of partition p (route table, counters, complete
       ingress cells, which are still written), the top, and the traffic of every other port
     - the cell cut on rx and every cell arriving during the reset (not counted), the flits in
       the egress FIFO and the cell cut on tx, every cell in or read into p's egress buffers
       during the reset (TX_DISCARDED)
   * - cfg_rst_n
     - the register port, its cfg_clk side and its core-side handshake flops
     - the register port's held request fields and response, everything else
     - none

A cell cut on rx by a port reset is dropped without being counted. The egress side of a partition
in port reset discards its full buffers at one per core cycle, each with an rd_credit pulse and a
count in TX_DISCARDED, including a buffer it had started to send, and discards cells that arrive
during the reset in the same way. A cell whose 16th flit had entered the egress FIFO before the
reset is counted in TX_CELLS even though its tail may be lost with the FIFO. The core side handles
a port reset without port_clk, so an output whose clock has stopped still drains once its reset
is asserted.

Register access during each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - outcome of a register access
   * - core_rst_n
     - A request that is pending while the core reset is seen, or whose access has not completed
       when it is asserted, waits until the core reset has ended and is then performed exactly
       once. A write takes effect after the reset (so a route entry written this way survives),
       and a read returns the value after the reset (counters 0, FREE_CELLS 256, CREDITS
       CELL_BUFFERS). cfg_ack rises at the third cfg_clk edge after t+4 of the access that runs
       after the reset (see Rules), or at the fourth when the first synchronizing flop resolves
       late. An access that the core side completed before
       the reset is seen returns its result normally, and a register it wrote is then cleared by
       the reset like any other. In the handshake table the core side completes before c2, so a
       core reset asserted after c2 does not change the access, and one asserted between c1 and
       c2 may fall on either side.
   * - port<p>_rst_n
     - Served normally, since the core side of the partition keeps running. STATUS[8] reads 1.
   * - cfg_rst_n
     - While the cfg_clk side sees the reset, cfg_ack is 0 and cfg_req is ignored. The host may
       drop cfg_req when it asserts cfg_rst_n, or hold it across the release, and a request held
       across the release is served after the reset as a new access. A write in progress when the
       reset is asserted takes effect once or not at all before the reset, and once more if its
       request is held. An access whose acknowledge has already crossed to the cfg_clk side when
       cfg_rst_n is asserted can still be acknowledged once, a read with the register's value,
       before the reset takes effect on that side and clears cfg_ack and cfg_rdata to 0. A read
       whose acknowledge has not crossed returns nothing, and the host repeats it or holds cfg_req
       across the release.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must be held for eight periods of the slowest clock that it clears. Counted in periods of
that clock, the eight are one for the asynchronous phase of the assertion, two for the synchronizer
and one for the functional flops to take the reset, by which time the near end of each FIFO has
cleared its pointer. Two more let the far end's pointer synchronizer settle on the cleared value
before that end can leave reset, which keeps both FIFO ends in reset together, and two are margin.
The same count covers the register port, whose acknowledge crosses back through two cfg_clk flops.
Every pipeline and handshake in a domain is cleared at the single edge at which its flops take the
reset, so none needs extra time to drain.

.. list-table::
   :header-rows: 1
   :widths: 18 40 16 12 14

   * - reset
     - clocks it clears
     - slowest period
     - 8 periods
     - minimum
   * - core_rst_n
     - core_clk, port<p>_clk (FIFO ends through the AND)
     - 1.2048 ns
     - 9.64 ns
     - 10 ns
   * - port<p>_rst_n
     - port<p>_clk, core_clk (FIFO ends, egress discard)
     - 1.2048 ns
     - 9.64 ns
     - 10 ns
   * - cfg_rst_n
     - cfg_clk, core_clk (handshake flops)
     - 10 ns
     - 80 ns
     - 80 ns

A reset shorter than its minimum may leave a domain partly cleared and is outside this
specification.

Resets together and power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When several resets are asserted together, each domain sees the union of their effects, and each
FIFO stays in reset until both of its resets have been released. The resets may be released in any
order, and each domain starts when its own release is seen. A register request waits for the core
reset as above. At power-up all resets are asserted together and held, with every clock running,
for at least 80 ns. The SRAMs are not cleared, and no cell or queue entry is read before it has
been written.
