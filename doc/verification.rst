aude-sms verification
=====================

We verify the tile with one self-checking testbench (``sms_tile_tb``), written from the interface
specification and run by Verilator under ``signoff run signoff/sms_tile.toml --only
lock,design,bench,mutants,coverage`` on every landing. The partition is tested where it stands,
through the same bench (``designs/sms_port.json`` names ``dut.u_port0``, and all eight copies are
exercised). A reference model (``tb/sms_ref_pkg.sv``) keeps the expected cell order per output,
the drops and their counters, the routes and the register map.

Every cell carries its source port, a sequence number and a checksum, so that a misrouted,
duplicated, reordered or corrupted cell is named in the error. At the end of every run the bench
reads every counter through the register port and compares it with the model, and checks that an
idle tile shows 256 free cells, empty queues and full credits.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it drives and checks
   * - test=workload
     - all eight ports at full load with a destination permutation that loads every output at
       100%, ports at nominal and +-100 ppm periods; prints ``FIGURE throughput_gbps`` (425.01 at
       commit d4a281c) and checks that no output idles between cells while its queue holds cells
   * - test=random +seed=1
     - random routes, loads, gaps and noise, some malformed cells and invalid routes
   * - test=oversubscribe
     - outputs 0 to 3 at 200% until their queues and the free cells run out, queue-full and
       no-buffer drops with the drop priority checked exactly, output clocks stopped in mid-cell,
       cells held behind a later route lookup
   * - test=errors
     - early, missing and late last, invalid routes, framing over route, exact counts
   * - test=route_update
     - route-table writes during traffic; counters never decrease during traffic
   * - test=registers
     - reset values, read-only and unmapped addresses, decode, every route entry used by traffic
   * - test=reset_core
     - core reset in mid-traffic, a register write and read waiting through it, closing flits
   * - test=reset_port
     - one output held in reset while the others stream without gaps, then each port reset alone
   * - test=reset_cfg
     - register-port reset in each cycle of the handshake, a request held across the release
   * - test=reset_all
     - all resets together from a random start state, released in random order
   * - test=reset_sweep
     - each reset at its minimum length in sub-cycle steps through a clock-crossing transfer and
       the register handshake, with a flit and a register request in the first cycle after it,
       and a 15-flit cut on every port

The internal timing rules are assertions in the RTL, because the bench does not reach inside the
design: write grant to bank write at two edges, read grant to the partition's ``rd_valid`` pin at
two edges and from there to egress capture at two more, the round-robin wait bound, no port
granted in two successive write slots, no queue RAM read and write at one edge, bank writes on
even and reads on odd edges, a cell owned once, credits between zero and CELL_BUFFERS, and the
egress buffer and credit rules of the partition. Each assertion was seen to fail once on a
deliberately broken copy of the RTL outside the repository.

Coverage and mutants
--------------------

In the signoff run of commit d4a281c the bench covered 100% of the RTL's lines and 99.6% of its
branches. The branch not reached is the scan arm of ``sms_clock_mux``, which only scan mode
selects.

Of 50 mutants drawn over the RTL, 45 were caught, one hung (which counts as caught) and four
survive. We read the RTL for each survivor and found no short test that an output can show:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - survivor
     - why no run shows it
   * - ``u_port2.u_regs.rx_drops_framing[30]`` stuck at 0
     - the counter reaches bit 30 only after 2^30 framing drops, 1.29 s of tile time at one drop
       per port clock, about 18 hours of simulation; the counter can't be preloaded
   * - bank 4 write-word clock gate held open
     - the write-data register then reloads on every edge, but the bank takes it only on the
       edge where its registered write enable is high, which the real gate also opened for, so
       only power changes
   * - read-register slice 12 clock gate held open
     - the slice reloads on every edge, but the only reader of ``rd_data`` is the egress buffer
       named by ``rd_valid``, which captures at e4 the value loaded at e3 in both designs, so only
       power changes
   * - core clock mux select stuck at 0
     - changes only scan mode, where the RTL's chains are not yet stitched; only a shift test of
       the stitched netlist (chains 16 and 17) can show it

These paragraphs rest on reading the RTL; signoff did not try the survivors for differences that
no output uses, because the design is too large for that analysis.

Known weaknesses of the bench
-----------------------------

To keep Verilator fast, the eight port clocks run in three groups (nominal: ports 0, 3 and 6;
+100 ppm: 1, 4 and 7; -100 ppm: 2 and 5), and ports within a group share one phase. Ports of one
group are therefore not asynchronous to each other in simulation. The link clocks are also
stopped during idle register reads, which the specification treats as a link with no traffic.

The bench runs with zero delay, so a synchronizer never goes metastable. The stale FIFO read in
the cycle before the far end's reset (design review finding 17) can't occur on the ingress side
in simulation and is not checked there.

Gate-level simulation of the synthesized and final netlists (signoff's gatesim) has not been run
yet, nor the scan shift and four-state reset simulations on final netlists. Both own simulations
(``make scan-shift``, ``make reset-unknowns``) have passed on placed netlists.
