Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases
through it and recomputing its budgets. Each finding below was shown with a failing case, and the
plan and the interface specification now carry its fix. Findings 13 to 15 came from a second pass
over the reset and clock-crossing rules. Finding 16 was found by reasoning while the reset rules
were written down, and its fix is in the RTL and the interface specification. Finding 17 is a
weakness of the RTL found by reasoning, and its fix is in the RTL. The runs named here are those of the
testbench (``+test=...``), and the assertions are SystemVerilog assertions inside the RTL modules
named, because the testbench does not reach inside the design. Every testbench run is built with
the assertions enabled. The table names what covers each finding, and the results are kept in the
run records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 29 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One port offers one cell. Its request falls three edges after the grant, so the next write
       slot grants the same request again and the cell is written twice, or the next cell leaves
       under the first one's destination.
     - serious
     - A port granted in one write slot is not eligible in the next write slot.
     - scoreboard of ``+test=workload`` and ``+test=random +seed=1`` (duplicated or misrouted
       cell), assertion that no port is granted in two successive write slots
       (``sms_slot_arbiter``)
   * - 2
     - With rd_valid launched four edges after the grant and registered at the pin, the egress
       gate opens when the read register already holds the next read's cell, so one port stores a
       cell meant for another.
     - serious
     - rd_valid leaves a top flop at read e2, is registered in the partition at e3, and the
       egress buffer captures at e4, in the middle of the read register's two cycles.
     - ``+test=workload`` (reads in successive slots to different ports). Read grant to egress
       capture at 4 edges is asserted in two parts, the rd_valid pin set 2 edges after the grant
       (``sms_tile``) and the capture 2 edges after that (``sms_egress``).
   * - 3
     - Queue RAM writes at write e1 and reads at read e0 fall on the same parity, so a read and a
       masked write of one row meet in one edge, which the macro's Liberty does not define.
     - moderate
     - The queue RAM is written at write e2 (even edges) and read at read e0 (odd edges). The full
       check uses a reserved count that includes granted writes. The RTL raises it at write e1
       rather than at the grant, and its full flag counts the write still pending.
     - assertions that the queue RAM is never read and written in one edge (``sms_queue_ram``),
       and that banks write on even and read on odd edges (``sms_tile``)
   * - 4
     - At CELL_BUFFERS = 2 with an 8-deep egress FIFO the credit loop leaves 0 to 4 cycles of
       slack, so an output can run dry between cells at full load.
     - moderate
     - The loop is derived in cycles in the plan. The egress FIFO is 16 deep at 2 buffers and 8
       deep at 3.
     - ``+test=workload`` (FIGURE throughput_gbps, no egress gap between cells)
   * - 5
     - Counted from the request, the fifth of eight waiting ports reaches the banks 11 edges
       later, against the limit of 5.
     - moderate
     - The limits are read from the grant (write 2 edges, read 4), and the round-robin wait of at
       most 16 core cycles is stated on its own.
     - assertions of both latencies from the grant (``sms_tile``, ``sms_egress``) and of the
       wait bound (``sms_slot_arbiter``)
   * - 6
     - A core reset alone clears the core end of an idle egress FIFO, and the port end then sees
       11 entries and sends 11 stale flits. A port reset alone splices flits 1 to 7 of one cell
       onto flits 8 to 16 of the next, which passes the framing check.
     - serious
     - Both ends of each FIFO are reset while either reset is asserted. rx is ignored and tx_valid
       is low in reset, the assembler drops an unfinished cell, and the port side writes the FIFO
       only from flit 1 of a cell.
     - ``+test=reset_core``, ``+test=reset_port``, ``+test=reset_sweep`` (each reset at its
       minimum length in each cycle of a FIFO transfer, with an access in the first cycle after)
   * - 7
     - A register read completes on the core side just before a core reset. Depending on where a
       cfg_clk edge falls, the host gets the data, a mix of bits, or the reset value after a
       repeat.
     - serious
     - The core-side handshake flops are reset by cfg_rst_n synchronized into core_clk. A request
       that meets a core reset waits and is performed once after it.
     - ``+test=reset_core`` (register read and write in each cycle of the handshake),
       ``+test=reset_sweep``
   * - 8
     - At CELL_BUFFERS = 1 the next cell's flit 1 arrives before the previous cell's grant, so
       every second cell is dropped (212.5 Gb/s), and the egress buffer empties before its refill.
     - serious
     - The value is 2 or 3, chosen by the count of the first synthesis. No logic is added to
       reach a size.
     - first synthesis count at 2 and at 3 (run port_synth_1, 3 kept), ``+test=workload`` at the
       value kept
   * - 9
     - A write crossbar of a 2:1 and a 4:1 stage puts about 3,280 wires through the centre cut of
       the strip against about 3,410 M4 and M6 tracks (96%), and the overflow adds about 95 ps on
       the far write path.
     - serious
     - Three 2:1 stages (north or south, column pair, tile half), so no vertical cut carries more
       than 1,024 write bits and about 2,300 wires cross the centre.
     - Closed by run tile_route_4. The first global route of the first tile placement (run
       tile_place_1) ended after five rip-up rounds with 100,529 overflow (M4 53,198, M2 23,204, M6
       21,427, M3 1,772, M5 813, M7 115), so the congestion was real at the 150 um strip. The
       strip was then widened to 200 um, which brought the overflow down to 1,743 (run
       tile_place_3), 1,027 of it on the port clock nets to the partitions' outer edges. With the
       port_clk pins on the partitions' inner edge, a 4 um channel round the partition rows and
       the tile's link flops in it, the placed tile's overflow was 1,814 (run tile_place_5), most
       of the listed regions on the port clock nets before their trees. After the clock trees (run
       tile_route_1), with M7 free over the partitions, the clock trees' nets on the default rule
       and the nets that had no L-shaped route past a partition mended, the first global route
       ended with no overflow after 19 iterations. On the corrected floorplan of run tile_route_2
       the first global route and the incremental routes after repair_design and after setup and
       hold repair all end with no overflow (wirelength 4,041,641 um), and in run tile_route_4 the
       detailed route ended with no violation after 21 iterations (3,873,242 um) and sign-off's
       routing check passed. The far write path itself still misses setup, by 380.0 ps at SS, for
       want of repeaters on wires of up to 700 um rather than for congestion; that miss stands in
       ``signoff/pending`` (sms_tile:slack).
   * - 10
     - Sixteen 12 um bank channels and 10.5 um at each end of a 525 um tile break the 10 um
       channel limit.
     - moderate
     - Bank channels of at most 10 um, and a 504 um tile with the partition rows flush at both
       ends.
     - floorplan check script in CI (channel widths)
   * - 11
     - A 300 ps trunk and a 250 ps partition tree, with the 5% late derate and 40 ps from mean to
       latest flop, give (300 + 290) x 1.05 = 619 ps against 595 ps.
     - moderate
     - Latest arrivals are budgeted with the derate: at most 310 ps root to partition pin and
       255 ps inside, (310 + 255) x 1.05 = 593 ps.
     - insertion and skew script on the routed tile, flat, at SS
   * - 12
     - The kit's fakeram_256x64 model ORs a write into the old word and its fakeregfile_64x64
       model has other pins than its LEF and Liberty, so a reused cell is corrupted in simulation
       and the netlist testbench does not elaborate.
     - moderate
     - The project's own behavioural models, named as the macros' models at both levels.
     - ``+test=workload`` and ``+test=random +seed=1`` (every cell address reused with new data),
       gate-level simulation at both levels
   * - 13
     - If a reset's assertion reaches some flops of a domain directly and others through the
       synchronizer, the egress rd_credit flop and the buffer occupancy flops can take it one edge
       apart, so a credit is lost or counted twice. Two FIFO ends cleared in no fixed order can
       act on each other's stale pointers.
     - serious
     - Assertion and release pass through each domain's own synchronizer, whose output is timed as
       data, and every functional flop resets synchronously. Each FIFO end synchronizes the AND
       of both raw resets, and the far end is in reset before a cleared pointer can reach its
       logic. That delay is part of each minimum length.
     - ``+test=reset_sweep`` (each reset at its minimum length, stepped through the cycles of a
       FIFO transfer and of the register handshake), ``+test=reset_all`` (all resets together
       from a random state). Assertions that a read is never granted without a credit and no
       credit returns above CELL_BUFFERS (``sms_slot_arbiter``), that rd_credit follows only a
       freed buffer and never exceeds the buffers filled (``sms_egress``), and that no FIFO is
       written when full or read when empty (``sms_async_fifo``). Setup and hold of the
       synchronizer outputs in the timing sign-off.
   * - 14
     - An output held in reset never returns credits, so its queue fills to 64. If a full queue
       made requests wait, every input whose oldest cell is for that output would stall, and
       traffic between healthy ports would stop.
     - serious
     - While port_rst_n is seen, the egress side discards its cells and returns their credits
       (TX_DISCARDED). A request for a queue with 64 entries is granted, discarded and counted
       (DROP_QUEUE_FULL). Only traffic for the dead output is lost.
     - ``+test=reset_port`` (output 5 held in reset for 300 ns while inputs keep sending to it,
       and every output with a live input must keep streaming), ``+test=oversubscribe`` (stopped
       outputs fill their queues, their DROP_QUEUE_FULL is checked, and their resets then drain
       them without a clock, checked in TX_DISCARDED and FREE_CELLS). Assertions that the
       reserved count never exceeds QUEUE_DEPTH and is never raised at it
       (``sms_queue_ctrl``), and the credit assertions of finding 13.
   * - 15
     - A core reset cuts a cell on tx. After the reset the next cell follows the fragment, so the
       receiver splices the two or drops the next cell for a missing last.
     - serious
     - The port-side tx_cell_open flag, which core_rst_n does not clear, makes the port send one
       flit with tx_last = 1 and data 0 before the next cell. A port reset also resets the link
       partner's framing, so after it the next cell starts clean.
     - ``+test=reset_core`` and ``+test=reset_sweep``. The testbench's link receiver fails a run
       when no closing flit follows a cell cut by a core reset, and checks the framing and data of
       every cell after the reset. No RTL assertion covers it.
   * - 16
     - When the core reset of finding 15 falls after flit 15 of a cell has been sent, the closing
       flit becomes flit 16 of the fragment. The receiver sees a well-framed cell whose flit 16 is
       zero and accepts it.
     - serious
     - Fixed in the RTL. The port side also keeps the flit count of the open cell, cleared only
       by port_rst_n. After 15 flits it sends one flit with tx_last = 0 and data 0 ahead of the
       closing flit, so the receiver sees a missing last and drops the fragment.
     - ``+test=reset_sweep``, which cuts a transmitted cell on every port once early and once so
       that 15 flits have been sent, and expects the flit without last and then the closing
       flit. The run's log lists the cut lengths it reached.
   * - 17
     - The storage of a clock-crossing FIFO was cleared at its write end's reset, while the read
       end could still read it until its own reset was seen. A port flop could then take a word
       partly old and partly cleared, on egress a corrupted flit 16 with tx_last = 1 that closes a
       well-framed cell, on ingress a mixed flit that completes a cell.
     - serious
     - Fixed in the RTL. The storage has no reset, so a word changes only when it is written, and
       the read end takes only whole words before its own reset.
     - The whitebox probe's FIFO word check (``make bench-probe``): every word of both FIFOs of
       every partition is stable from its write until the later of its read and the read end's
       reset, through the core and port resets in mid-traffic of ``+test=reset_core``,
       ``+test=reset_port``, ``+test=reset_sweep`` and ``+test=reset_all``. It fails on the
       earlier RTL.

Some cases were checked and needed no change. The aggregate load of 425 Gb/s uses 78% of the
544 Gb/s of slot capacity. The round trip of each clock-crossing FIFO fits in 8 entries at
+100 ppm. The static IR split of 1.5% for each level keeps their sum at the 3% limit. The
following were estimates at the time and still have to be measured: the grant and queue RAM
address path (about 630 ps at SS), the write path from a partition pin through the crossbar
(450 to 550 ps), the time left inside the partition on the link paths (about 385 ps), and the top's
own cell count (about 30,000 against the planned 18,000). The first synthesis and the first tile
placement give the measured figures.
