aude-sms verification
=====================

The tile is verified with one self-checking testbench (``sms_tile_tb``), written from the interface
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
       cells held behind a later route lookup, and a cell whose first flit finds no ingress
       buffer while buffers free up before its last, which must be dropped whole and counted once
   * - test=errors
     - early, missing and late last, invalid routes, framing over route, exact counts, and STATUS
       counting no ingress buffer once a late last's tail is dropped
   * - test=route_update
     - route-table writes during traffic; counters never decrease during traffic
   * - test=registers
     - reset values, read-only and unmapped addresses, decode, every route entry used by traffic
   * - test=reset_core
     - core reset in mid-traffic, a register write and read waiting through it, closing flits
   * - test=reset_port
     - one output held in reset while the others stream without gaps, then each port reset alone
   * - test=reset_cfg +also=reset_cfg_read
     - register-port reset in each cycle of the handshake, a request held across the release,
       then reset_cfg_read in the same run
   * - reset_cfg_read
     - a read whose core side has completed, with cfg_rst_n asserted between c2 and c4 and held
       80 ns while the host keeps cfg_req high: 20 reads of ID (0.5 to 19.5 ns after c2, in 1 ns
       steps) and 10 of a route entry (1 to 19 ns, in 2 ns steps), each after a read of another
       register. Any cfg_ack up to the release must carry the register's value, and the held
       request must then be served after the release, with that value
   * - test=reset_all
     - all resets together from a random start state, released in random order
   * - test=reset_sweep
     - each reset at its minimum length in sub-cycle steps through a clock-crossing transfer and
       the register handshake, with a flit and a register request in the first cycle after it,
       and a 15-flit cut on every port: the late core reset is timed from the transmitted flit
       count, moved after each try by what it missed, and the run fails when a port never sees
       the 15-flit fragment
   * - test=scan_capture
     - scan_mode = 1 with scan_en = 0 and core_clk, cfg_clk and the link clocks held low: a route
       write and reads of ID, the route entry and FREE_CELLS, driven on scan_clk, each
       acknowledged within 20 scan_clk cycles; the reads repeated with core_clk running must
       return the same data after the same number of scan_clk cycles, and the entry reads back
       in functional mode. The run's entry is ``+test=scan_capture +also=shift_assertions``
   * - shift_assertions
     - scan shift with the RTL's assertions on, twice: after traffic with core_clk, cfg_clk and
       the link clocks stopped low, then with them running. scan_mode = 1, then scan_en = 1, and
       64 scan_clk cycles of random data on every scan_in. The tile then leaves shift as the
       integration notes say (scan_en and scan_mode back to 0, every reset asserted together for
       100 ns with every clock running), and ID, FREE_CELLS and a route entry must read their
       reset values and every output must deliver the 4 cells sent to it. A failed assertion
       stops the run (see below)

Signoff takes at most twelve runs (its design check fails on 14 entries with ``bench/runs: 14
runs (at most 12)``), so reset_cfg_read and shift_assertions ride in the reset_cfg and
scan_capture runs: ``+also=NAME`` runs a second test after the first, from the state the first
leaves. Each can also run alone with ``+test=NAME``. Both were seen to fail on the RTL before
commit e7b2816 (commit ebed7af in a second checkout, with this bench) and to pass after it:

* reset_cfg_read: 18 of the 20 ID reads (cut 0.5 to 17.5 ns after c2) and 9 of the 10 route
  reads (1 to 17 ns) were acknowledged at c4 with the response that the core side's reset had
  cleared, ``ERROR 3815.905 ns: register port: read of 2000 cut by a cfg reset 0.50 ns after c2
  acknowledged with cfg_rdata 00000000, expected 534d0001``, and the run ended ``BENCH FAIL: 27
  errors``. The cuts within 1.5 ns of c4 passed there, the response being still uncleared at c4.
  On the current RTL all 30 cut reads are acknowledged at c4 (the host's fourth sample) with the
  register's value, and every held request is served after the release.
* shift_assertions: the first shift stops at its second scan_clk edge after scan_en rises, with
  ``[2768.000 ns]
  %Error: sms_egress.sv:175: Assertion failed in sms_tile_tb.dut.u_port0.u_egress.g_capture_check[0]:
  sms_egress: buffer 0 changed outside its capture edge``, then ``%Error: rtl/sms_egress.sv:175:
  Verilog $stop`` and ``Aborting...`` (exit status 1). With ``+verilator+error+limit+100000`` the
  run (``+test=shift_assertions`` alone) goes on and shows 23 failures at the second edge of each
  shift, stopped clocks and running clocks alike: every egress buffer of every partition except the one that holds the cell last
  read, which the open gates reload with the same value.

A failed assertion fails the run as the targets and signoff run it. Verilator's error limit is 1,
so the first ``$error`` of an assertion prints ``%Error: ... Assertion failed in ...``, stops the
simulation with ``Verilog $stop`` and ``Aborting...`` and exits with status 1, before BENCH PASS
can be printed. ``make bench`` then shows ``Aborting...`` as the run's last line and fails,
``make bench-probe`` fails the run for its missing BENCH PASS, and signoff fails a run with an
``$error`` or a failed assertion in its log. The bench itself needed no change for this.

The internal timing rules are assertions in the RTL, because the bench does not reach inside the
design: write grant to bank write at two edges, read grant to the partition's ``rd_valid`` pin at
two edges and from there to egress capture at two more, the round-robin wait bound, no port
granted in two successive write slots, no queue RAM read and write at one edge, bank writes on
even and reads on odd edges, a cell owned once, credits between zero and CELL_BUFFERS, and the
egress buffer and credit rules of the partition. Each assertion was seen to fail once on a
deliberately broken copy of the RTL outside the repository. Since commit e7b2816 they are off
while scan_mode is 1 and after it until each domain's reset has been taken.

Coverage and mutants
--------------------

In the signoff run of commit d4a281c the bench covered 100% of the RTL's lines and 99.6% of its
branches, and again after the tile's link flops came in (``make signoff-function`` on 24
December, 100% and 99.6%). The branch not reached then was the scan arm of ``sms_clock_mux``,
which only scan mode selects. With scan_capture added, the same checks (``signoff run
signoff/sms_tile.toml --only lock,design,bench,mutants,coverage`` on 25 December, commit c528002
with the new run) reached 628 of 628 lines and 257 of 257 branches.

The tile's link flops (``sms_link_stage``) put one more flit in flight between a partition and
the tile's pins, and reset_sweep's late core reset, timed then from a fixed count of 13
transmitted flits, cut cells after 14 or 16 flits on every port but one. A mutant that sends
every closing flit with last = 1 (``close_last`` stuck at 1 in ``sms_link_tx``) then survived,
since only a 15-flit fragment tells it apart. With the count moved until each port sees a
15-flit cut, the first try of the new rule failed on all eight ports (the count was moved only
when a cut was seen), and the corrected bench caught the mutant and passed (cuts after 15 flits:
8).

A mutant that holds the core clock mux's select at 0 keeps the core domain on core_clk in scan
mode. No run left functional mode, so it survived. The specification has scan_mode = 1 select
scan_clk for every clock, and with scan_en = 0 every scan flop takes its functional input, so the
register port must work on scan_clk alone. scan_capture holds the functional clocks low and drives
the register port on scan_clk. In the RTL every read is acknowledged after 11 scan_clk cycles
and released after 7, with core_clk held or running. On a copy of the RTL outside the repository
with that select tied to 0, the run failed with 9 errors: no cfg_ack within 20 cycles for any
access while core_clk was held, then acknowledges after 4 cycles and the written entry reading 0
once core_clk ran. The signoff run named above drew the mutant (number 100) and caught it with the
same errors.

In that run, 46 of the 50 mutants drawn over the RTL were caught, one hung (which counts as
caught) and three survive. The draw over all modules caught 27 of 30 and the draw in control
logic 20 of 20. The RTL was read for each survivor, and no short test that an output can show
was found:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - survivor
     - why no run shows it
   * - ``u_port2.u_regs.rx_drops_framing[30]`` stuck at 0
     - the counter reaches bit 30 only after 2^30 framing drops, 1.29 s of tile time at one drop
       per port clock, about 18 hours of simulation, and the counter can't be preloaded from the
       pins
   * - bank 4 write-word clock gate held open
     - the write-data register then reloads on every edge, but the bank takes it only on the
       edge where its registered write enable is high, which the real gate also opened for, so
       only power changes
   * - read-register slice 12 clock gate held open
     - the slice reloads on every edge, but the only reader of ``rd_data`` is the egress buffer
       named by ``rd_valid``, which captures at e4 the value loaded at e3 in both designs, so only
       power changes

These paragraphs rest on reading the RTL; signoff did not try the survivors for differences that
no output uses, because the design is too large for that analysis.

The partition draws its own mutants from its RTL and runs the same bench on it. Its run in
release_4 left three survivors. Two checks were added for them, each seen to fail on its mutant
and to pass on the RTL (copies of the RTL outside the repository, built as signoff builds the
bench). The errors run now ends each port on a late last and reads STATUS, which fails with
``STATUS after a late last ... reads 00000001`` when ``buffer_taken`` is held at 1 while a bad
cell's tail is dropped. The oversubscribe run now frees ingress buffers in the middle of a cell
that found none at flit 1, which fails with six errors (the cell sent with two stale flits,
RX_DROP_NO_BUFFER 3 for 4, RX_CELLS one high) when ``buffer_taken`` is reloaded at every flit,
the drawn mutant 104. The partition's check then caught 29 of 30 over all modules and 19 of 20 in
control logic (``signoff run signoff/sms_port.toml --only lock,design,bench,mutants,coverage``,
26 December). Two survive:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - survivor
     - why no run shows it
   * - ``u_egress.capture`` without its core reset (the synchronizer's output stuck at 1 in its
       reset branch)
     - the register differs only if ``rd_valid`` is 1 at the partition's last core reset edge.
       The top clears its ``rd_valid`` register from its own synchronizer of the same reset on the
       same clock and holds no queue entry just after reset, so the tile never drives it there.
       A side-by-side simulation of the partition with and without the mutant, on random traffic,
       differed only when ``rd_valid`` pulsed during reset (21,579 output differences), and never
       with the top's behaviour
   * - ``u_ingress.write_flit`` stuck at 1
     - the extra writes reach only a buffer that is free, which the next complete cell rewrites
       whole, or one whose cell has already been copied into the write-data register and is not
       read again. The same side-by-side simulation showed no output difference in either mode

The tile's own draw was run again with both checks (same command on signoff/sms_tile.toml) and
left the three survivors of the table above.

Whitebox probe
~~~~~~~~~~~~~~

No bench run can catch the five survivors. Signoff drives the bench from the pins only (a bench
may not reach inside ``dut``, and each mutant is simulated on one flattened module that Yosys
writes, where the design's instance names are gone), and it takes at most twelve runs, which the
bench already has. Three of the mutants change no output, the counter bit needs 2^30 events, and
the tile never drives ``rd_valid`` high at a partition's last core reset edge. We therefore check
the intended behaviour from inside the design, in a wrapper around the unchanged bench
(``sms_tile_probe`` in ``tb/sms_tile_probe.sv``). The wrapper is no part of sign-off, so signoff
still judges these mutants with the bench alone, and they remain its survivors.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - check
     - intended behaviour
     - result on its mutant
   * - bank write data
     - each bank's write-data register changes only at a write slot (``write_load`` high) or in
       core reset
     - bank 4's gate held open: ``probe: bank 4 write data changed outside a write slot`` in 11
       runs (scan_capture writes no cell)
   * - read register
     - each slice of the read register changes only at a read capture or in core reset
     - slice 12's gate held open: ``probe: read register slice 12 changed outside a read
       capture`` in 11 runs
   * - ingress buffers
     - an ingress buffer word changes only at an edge where the flit register holds a valid flit,
       or in core reset
     - ``write_flit`` stuck at 1 in port 0: ``probe: sms_tile_probe.u_port0.g_buffer[0].g_word[0]
       ingress buffer word changed without a flit`` and the same for other words, in 11 runs
   * - core reset with rd_valid
     - a partition in core reset ignores ``rd_valid``. The probe forces ``rd_valid`` high at every
       partition from the first to the last edge of each core reset, and no partition may then
       hold an egress buffer in the four edges after the release
     - ``capture`` without its reset in port 0: ``probe: port 0 holds 1 egress buffers after a
       core reset with rd_valid high`` at the power-up reset of all 12 runs, then the slot
       arbiter's credit assertion
   * - counter carries
     - every partition counter carries into each bit and holds it. At the first 31 events of a
       counter that the bus is not reading, the probe sets it to 2^k - 1 (k from 31 down to 1).
       It must read 2^k after the event, and still 2^k after the next edge if that edge has no
       event, and is then set to its own value plus one
     - bit 30 of port 2's RX_DROP_FRAMING stuck at 0 in the next value: ``probe:
       u_port2.rx_drops_framing reads 00000000 one event after 3fffffff``. Stuck at 0 only in
       the hold path: ``probe: u_port2.rx_drops_framing went from 40000000 to 00000000 at an
       edge without an event``. Both in errors, the only run with two framing drops on port 2
   * - FIFO words
     - in both async FIFOs of every partition (``u_ingress_fifo``, ``u_egress_fifo``), a word
       written at a write clock edge keeps its value, and is not written again, until the read
       end takes it (read enable with the read pointer on it) or, if it is never taken, until
       the first read clock edge at which the read end is in reset. Each side samples at its own
       rising edge, outside scan mode
     - the RTL before commit e7b2816, whose write end cleared ``storage`` at its reset:
       ``probe: u_port1.u_egress_fifo word 0 changed from 02b68ba38452d3f80 to
       00000000000000000 before the read end took it (at a read clock edge)``, in reset_core
       (70 errors), reset_port (36, 2 of them on the ingress FIFO), reset_sweep (108, 4
       ingress), oversubscribe (32, at the resets of the stopped outputs) and reset_all (8)

Signoff names the counter mutant as a stuck bit at pin A of a Yosys mux, which can be the mux
that holds the counter without an event or the one that selects the reset value, so both forms
were tried. Note that the probe forces ``rd_valid`` low over the first edge after the reset
before it releases it, because a forced variable keeps its value until its next assignment in
Verilator and a partition out of reset would take that 1 as a read.

The FIFO check answers no mutant but a fault of the RTL: the read end takes a FIFO word as held
data through its mux, and its own reset comes up to a few of its edges after the write end's, so
a word cleared by the write end's reset could still be read (interface specification, Resets). It
needs no new run, since reset_core, reset_port, reset_all and reset_sweep reset the core and the
ports in mid-traffic, and their words still live at a read end's reset are counted apart in the
closing line ("held to a read end's reset"). On commit ebed7af, in a second checkout with this
probe, six runs failed as listed in the table, and the runs without a reset in traffic passed.

Each mutant was applied by hand to its one instance in a copy of the RTL outside the repository.
With the bench alone, all twelve runs passed on every copy. With the probe, each copy failed in
the runs listed above. On the RTL the probe passed all twelve runs, with 52 core resets under a
forced ``rd_valid`` and 4371 counter carries checked. ``make bench-probe`` builds the probe with
the bench's flags and runs it with each of the bench's plusargs. A run passes when it prints BENCH
PASS, no ERROR line and the probe's closing count of forced resets and carries, and CI runs the
target on every landing. With ``write_flit`` stuck at 1 in a copy of the RTL, the target failed 11
of the 12 runs (912 to 4,709 errors each) and passed scan_capture, which carries no cell.
With the FIFO check and the two runs that carry a second test, the probe passed all twelve runs
on the RTL of commit e7b2816, with 55 core resets under a forced ``rd_valid``, 4563 counter
carries and 117,617 FIFO words checked, 439 of them held to a read end's reset, and its closing
line now counts the FIFO words too.

With the probe in ``tb/``, both signoff runs (``--only lock,design,bench,mutants,coverage`` on
signoff/sms_tile.toml and signoff/sms_port.toml, 26 December) passed every check they ran and
gave the counts above again:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - draw
     - caught over all modules
     - caught in control logic
     - survivors
   * - tile
     - 27 of 30
     - 20 of 20 (one of them hung)
     - 2, 10 and 15, the three of the tile's table
   * - partition
     - 29 of 30 (2 more proved equivalent, 1 set aside)
     - 19 of 20 (1 more proved equivalent)
     - 15 (``capture``) and 106 (``write_flit``)

Known weaknesses of the bench
-----------------------------

To keep Verilator fast, the eight port clocks run in three groups (nominal: ports 0, 3 and 6;
+100 ppm: 1, 4 and 7; -100 ppm: 2 and 5), and ports within a group share one phase. Ports of one
group are therefore not asynchronous to each other in simulation. The link clocks are also
stopped during idle register reads, which the specification treats as a link with no traffic.

scan_capture carries only register accesses in scan mode, no cells, so a link clock mux that
stays on its port clock in scan mode would pass it. The specification gives no
register port timing for scan mode, so the run checks the 11 cycles against the same access with
core_clk running and against the 20-cycle bound, not against a stated figure. On netlists it
passed in signoff's gatesim check (24 of 24 items, the twelve runs on the synthesized tile and on
the routed netlist of run tile_route_4, 25 December). The bench has twelve runs, the most that
signoff takes, and two of them now carry a second test (``+also``). Together the twelve took
35.2 s in ``make bench`` (reset_cfg with reset_cfg_read 3.9 s, scan_capture with shift_assertions
3.3 s, against 2.2 s and 1.1 s before), and up to 38.7 s while another job loaded the machine,
close to the 40 s that signoff asks for all runs together.

The bench runs with zero delay, so a synchronizer never goes metastable and a word taken in the
same instant as a flop changes is always taken whole. The probe's FIFO check therefore looks at
the storage itself on both sides, so that a word which changes before the read end has taken it
or is in reset is seen even when it is never read.

A failed RTL assertion fails a run only because Verilator stops at its first error. A run given
``+verilator+error+limit+N`` goes on after the failures and can end with BENCH PASS and exit
status 0. ``make bench`` reads only the last line and ``make bench-probe`` only BENCH PASS
and ERROR lines, so neither would notice. Signoff reads the log for ``$error`` and failed
assertions. Raise the limit only to read every failure, never for a verdict.

The RTL's assertions are off while scan_mode is 1 and until each domain's next reset. No check
shows that they come back on: a flag stuck at 1 would turn every assertion off after the first
scan mode, and the pins can't show it. By the same rule the end of scan_capture (its return to
functional mode and its idle checks) runs without the RTL's assertions, since it has no reset
after scan mode, so shift_assertions starts with every reset.

In the RTL the scan chains are not stitched, so the random data on scan_in reaches no flop.
shift_assertions therefore runs the functional logic on scan_clk with every clock gate open
(scan_en = 1) and every reset synchronizer released, where the egress capture check would fire
if it were left on. Shifting through stitched chains happens only on netlists, in signoff's gatesim,
which has not run with the new tests.

In reset_cfg_read every cut read was acknowledged at c4 with the register's value: a reset
asserted after c2 passes the cfg_clk side's synchronizer at c3 and c4, so its flops take it at c5
at the earliest, one edge after cfg_ack rises. The run therefore never reaches the other outcome
that the specification allows there (no acknowledge).

The FIFO check samples at the rising edges of the two clocks, so a word that changes at an edge
and is given up by its read end at the same instant is not judged (the read end is then in reset
or takes the old value). It checks nothing in scan mode.

The whitebox probe runs in CI (``make bench-probe``) but in no signoff check, so signoff still
counts its five mutants as survivors. A counter carries into its upper bits only in runs with
enough events of that counter (port 2's RX_DROP_FRAMING reaches bit 30 only in errors).

Signoff's gatesim runs the bench on the synthesized and final netlists from random and all-ones
starts, never from unknowns, so only the own four-state reset simulation (``make
reset-unknowns``) shows a flop that reset leaves unknown. It also shows an unknown that only the
simulation keeps: when synthesis folds a synchronous reset into logic that reads the flop's own
output, such as ``D = (Q | a) & !(Q & b)``, the flop is 0 in reset in the hardware but unknown in
the simulation. Synthesis therefore keeps each synchronous reset as the last gate in front of its
flop (run port_route_7). Flops whose enable comes before their reset keep the folded form, and a
simulation that starts them unknown may keep that unknown while they are not enabled.

Own clock and area reports
--------------------------

Besides sign-off, the project keeps two short reports of its own that measure the routed levels against the
budgets of the plan (sections Clock trees and Partition size and outline). They are no sign-off
check. ``make reports`` runs all four of them, and each also has its own target:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - what it reads and judges
   * - ``make clock-report-port``
     - ``build/sms_port/final.odb`` with its SPEF, in openroad; both clock trees in func and
       shift at SS and FF
   * - ``make clock-report-tile``
     - the tile's ``final.v`` and the partition's ``final.v`` flat in sta, with the SPEF of both;
       the core tree and the eight port trees in func and shift at SS and FF
   * - ``make area-report-port``
     - the partition's final database and its stage databases; hold buffers by mode, SLVT
       share, utilization
   * - ``make area-report-tile``
     - the same for the tile's own cells
   * - ``make reports-selftest``
     - the bad cases in ``tests/cases/reports``, each of which must fail

Every report is written under ``build/reports/<level>/`` (``clock_trees_<mode>.txt``, the slew at
every tree pin in ``clock_trees_<mode>_slew.txt``, and ``area_shares.txt``). A report fails when a
figure is over its limit, and also when anything it needs is missing or can't be measured: a
database, a SPEF, a sink without a clock arrival, a tree driver without parasitics, or a clock
port that reaches its registers through no buffer (no tree built).

Clock trees
~~~~~~~~~~~

Each tree is traced through the timing graph from its clock port, through buffers, inverters,
clock gates and the tile's clock muxes, whatever the case analysis. Every pin with a clock-to-output
arc that passes the clock no further is a sink, so flops, lockup latches and SRAM clock pins count
and clock gates don't. In the partition this finds 8,396 core sinks and 687 port sinks, the same
counts as the flow's own tree report. The arrival at a sink is the late (max) arrival with the SDC's
5% derate, measured from the arrival at the tree's pin. Insertion is the latest of these and skew
is their spread at one corner. The spread of the early arrivals is printed too, without a limit.
Both corners are timed in one session, with the SPEF read once for each corner.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - figure
     - limit
     - plan's Clock trees row
   * - partition core tree, pin to latest sink
     - 255 ps
     - partition pin to its latest flop
   * - partition core tree, skew
     - 70 ps
     - skew inside a partition (the budget, of the 80 ps limit)
   * - port tree, pin to latest sink, and skew
     - 350 ps, 80 ps
     - each port tree
   * - tile, core root to each partition's core_clk pin
     - 310 ps
     - root to each partition's core_clk pin
   * - tile, core root to latest sink, flat
     - 595 ps
     - root to latest flop with derate
   * - tile, core skew over every sink, flat
     - 100 ps
     - skew across the hierarchy

At the tile, the core tree's limits inside each partition are the partition's, measured from the
partition pin in the flat timing. The timer keeps no arrival on a hierarchical pin, so the pin's
arrival is taken as the earliest arrival at the leaf pins that its net reaches first inside the
partition. The arrival of a port clock at its partition pin is printed without a limit, since the
plan gives none. In shift the tile's root is ``scan_clk``, and each tree keeps the sinks that its
functional clock port reaches through the muxes.

``scripts/clock_flat_spef.py`` merges the tile's SPEF with one copy of the partition's under each
``u_port<N>``, joins the two halves of every net through a partition pin, and the clock report
reads that one file. The script was written on the belief that the installed OpenSTA keeps one
SPEF for each corner, so that a second ``read_spef -path`` would replace the first. That belief
is wrong for OpenSTA 3.1.0: the probe in ``tests/probes/spef_path`` (one module placed twice, the
same SPEF read under each instance with ``-path``) still shows 5.00 fF of wire on the first
instance's net after the second read (run outside make on 24 December). The flat timing below reads
the files one by one and found the halves of a boundary net joined. The merge is kept because the
clock report was tried with it; the two ways have not been compared on the routed tile. The merge was tried on a wrapper around one partition, with a near-zero top net and
scan_en and scan_mode held at 0 as in func. Its flat timing put the latest core sink at 203.9 ps
at SS, at the same flop as the partition's own report (partition of 24 December 11:32). That
wrapper is not kept in the repository.

In shift, the SDC holds scan_en at 1, and OpenSTA then passes no rising edge through a clock gate
whose test enable is constant. In the partition 7,168 of the 8,396 core sinks get no clock arrival
that way. The report counts them, then lifts the case analysis on scan_en and measures again. The
gates are open in shift in any case, and the cells, wires and arcs of the tree are unchanged.

No SDC of either level sets a maximum transition, so clock slew is reported at every tree pin
without a limit. If an SDC sets ``set_max_transition``, the clock report fails until it applies
the limit.

Area
~~~~

The area report counts every standard cell of the level. Fillers (``CORE_SPACER``), taps
(``CORE_WELLTAP``) and end caps are left out, as are macros, so the tile counts only its own cells
and the partitions are judged in their own report. The SLVT share is the share of the cell count
(35% at most). Utilization is the counted cell area over the core box less any macro in it, and is
judged for the partition against its 52% outline target. The same figure on the floorplan database
is printed beside it.

Hold buffers are the cells named ``hold<N>``, which ``repair_timing -hold`` inserts. Their share of
the cell area is judged against 8% in the partition and 10% at the tile, for both modes together.
Each buffer is given to the mode of the first stage database that holds its name: func for
``clock_func.odb`` (``clock.tcl``), shift for ``clock.odb`` (``clock_shift.tcl``) and func again
for ``global_route.odb``. A buffer in the final database that no stage holds fails the report.
The repair numbers new buffers upward within a session, but a later session can take a free lower
number. The names are therefore trusted only while every stage's new indices lie above all earlier
ones, and the stage databases must be older than each later one and than the final database.

Results on the partition
~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from ``make reports`` at commit 9ad7704, on ``build/sms_port/final.odb`` of
24 December 11:32. Both modes gave the same clock figures, because the shift SDC puts scan_clk on
the same pins with the same derates.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - SS
     - FF
     - limit
     - result
   * - core tree, pin to latest sink
     - 203.9 ps
     - 131.5 ps
     - 255 ps
     - pass
   * - core tree, skew
     - 26.1 ps
     - 20.7 ps
     - 70 ps
     - pass
   * - port tree, pin to latest sink
     - 125.3 ps
     - 80.6 ps
     - 350 ps
     - pass
   * - port tree, skew
     - 15.6 ps
     - 12.9 ps
     - 80 ps
     - pass
   * - worst clock slew, core and port trees
     - 49.8 ps, 50.4 ps
     - 38.1 ps, 30.7 ps
     - none in the SDC
     - reported
   * - hold buffers, both modes (func 4.05%, shift 0.05%)
     - 4.10%
     -
     - 8%
     - pass
   * - SLVT cells (1,690 of 30,094)
     - 5.62%
     -
     - 35%
     - pass
   * - utilization (5,625 um2 of cells in 9,507 um2)
     - 59.2%
     -
     - 52%
     - fail

The utilization was 52.0% on the floorplan database. Placement repair, the clock trees and setup
and hold repair added the rest, so the routed partition is over its outline target. The hold buffers split
into 729 from the functional repair after the tree, 37 from the shift repair and 2,397 from the
functional repair at global route.

Not run or not covered
~~~~~~~~~~~~~~~~~~~~~~

On the routed tile of run tile_route_4 the area report passes (hold buffers 6.55% of the top's
cell area, func 6.00% and shift 0.55%, no SLVT cell) and the clock report fails in both modes:
in func at SS the partitions' core_clk pins at 350.8 to 362.6 ps against 310 ps and the spread
across the hierarchy at 266.6 ps (190.8 ps at FF) against 100 ps, while the latest flop at 570.8
ps, the partitions' own trees (192.6 to 193.4 ps, skew 26.0 ps) and the port trees (skew 60.4 to
61.2 ps) pass; in shift the partitions' pins at 764.0 to 775.9 ps, the latest flop at 963.9 ps and
port-tree skews of 87.6 to 112.2 ps. The figures, with the reading of each, are in the run's
record. The tile's SDCs of that run set no transition limit, so its slew column has none. The
SRAMs have a typical view only, which serves both corners at the tile. The sixteen bad cases of ``make reports-selftest`` all failed with their
expected messages on the partition of 24 December 11:32.

Flat timing
-----------

Signoff times the tile with each partition as its Liberty abstract. It therefore never sees a
path inside a partition clocked through the top's tree, nor a boundary path with both halves of
its wires extracted. The whole tile is timed flat in OpenSTA with ``make flat-timing``
(``scripts/flat_timing.tcl``, run by ``scripts/flat_timing.sh``). A session reads:

* the tile's ``final.v`` and ``final.spef``
* the partition's ``final.v``, and its ``final.spef`` once for each of ``u_port0`` to
  ``u_port7`` with ``read_spef -path``
* the platform's cell Liberty at the session's corner, for every flavour that the netlists use
  (``corner_libs`` of ``flow/common/platform.tcl``)
* the SRAM views that ``flow/sms_tile/abstracts.tcl`` names
* the tile's SDC of the mode, with ``::clock_tree_built`` set as in the flow once the trees exist,
  and in func then ``constraints/sms_tile_func_flat.sdc``, the partitions' crossing bounds

The parasitics are read a second time after the SDC, because the timer keeps the net models of
the SDC's first clock-arrival query and a later load would not reach them. Each mode runs at SS
and at FF in a session of its own. With both corners loaded, the clock arrivals that the SDC's
port budgets rest on would mix the two corners. ``make flat-timing-port`` times the partition
alone with its own two SDCs in the same way. The reports go to ``build/flat/sms_tile/`` and
``build/flat/sms_port/``, one folder for each mode and corner, and ``summary.txt`` there collects
the figures of every session.

The SRAMs have a typical view only, so every figure on a path that starts or ends at a bank or
at the queue RAM is an estimate at SS and FF alike, with the SDC's 10% derate on their arcs as
the only allowance for the corner.

A run fails when any session shows one of these:

* a negative setup or hold slack at either corner, in the whole design or on a boundary path
* a missing input, the tile's routed netlist and SPEF among them
* an error in the tool's output, or a warning other than the black boxes made for fillers and
  taps and OpenSTA's note that two asynchronous clocks have no common period
* a driver with a load that lacks parasitics wholly or in part, as
  ``report_parasitic_annotation`` counts them

Drivers with no load need no parasitics. These are the dummy loads of the partition's clock
trees and its unused inputs (796 drivers in the partition alone).

Boundary paths are reported in three kinds: from a partition into the top, from the top into a
partition, and from one partition into another. ``summary.txt`` gives the worst setup and hold
path of each kind, and ``crossing_<kind>_<check>.txt`` the ten worst in full. For each partition
the summary also gives the worst hold on paths that start and end in it without leaving it, to set beside
the partition's own figure. ``make flat-timing-selftest`` runs the cases in
``tests/cases/flat``: six bad inputs (a core period of 94 ps, a hold uncertainty of 300 ps, a
missing SPEF, a SPEF cut after 20,000 nets, a missing tile netlist and an SDC that names no
port), each of which must fail with its own message, and the routed partition, which must pass.
All seven behaved so at commit 3c77d1f.

A session that read the tile's SPEF and the partition's eight times was checked for the joining
of the halves. On the placed tile with a top SPEF estimated from the placement
(``estimate_parasitics -placement -spef_file``), every partition kept its own parasitics after
the later reads, no driver was partly annotated, and the top driver of ``u_port0/rd_data[5]``
saw its load grow by the 2.1 fF of the partition's half of the net.

On the routed tile of run tile_route_4 the flat timing fails: func SS setup -469.9 ps on 6,229
endpoints (the read bus into the partitions), func FF hold -6.1 ps on 4 scan endpoints of the
banks, and shift hold -55.7 ps at SS (581 endpoints) and -83.1 ps at FF (975) on paths inside the
partitions from the ingress FIFO (port clock) to the ingress data register (core clock). The
partition's own shift SDC times its two clock pins as one clock with no skew between them; at the
tile they are fed through different muxes and trees. 6,445 drivers have no load, all of the
kinds named above, and no driver lacks parasitics.

Partition alone
~~~~~~~~~~~~~~~

The routed partition passes in both modes (``make flat-timing-port`` at commit 3c77d1f, on the
partition whose ``route_summary.txt`` gives +16.0 ps setup and +6.5 ps hold). The total negative
slack is zero in every session.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - worst hold inside
   * - func
     - SS
     - +16.0 ps
     - +32.4 ps
     - +41.0 ps
   * - func
     - FF
     - +211.6 ps
     - +7.5 ps
     - +7.9 ps
   * - shift
     - SS
     - +3418.1 ps
     - +43.5 ps
     - +48.6 ps
   * - shift
     - FF
     - +3571.6 ps
     - +3.8 ps
     - +3.8 ps

The setup figure equals the flow's, on the same path between two registers. The hold figure is
1.0 ps better than the flow's +6.5 ps on the same path, from ``scan_in[0]`` to
``u_egress.g_buffer[0].g_word[0].stored_reg[10]/SI``. The SDC places that input delay at the
register nearest the clock's mean arrival (``at_mean_arrival``). The flow picks that register
with SS and FF loaded together and before the SPEF is read, and the clock report picks it at FF alone on the
extracted parasitics, so the two runs take different registers, whose clocks arrive 1.0 ps apart
at FF. On the partition's previous build the same choice moved the worst setup path, a scan
output, by 2.5 ps (+27.2 ps in the flow against +29.7 ps here). The flow gives no routed figure
for shift to compare with.

The tile
~~~~~~~~

The tile's routed netlist and SPEF did not exist when this section was written. ``make
flat-timing`` therefore fails with the message that the tile's files are missing, and no tile
figure stands here yet.

To try the script on the tile's structure the netlist of the placed tile
(``build/sms_tile/place.odb``, by ``read_db`` and ``write_verilog``) was written and the script ran with the routed
partitions and no top SPEF (``scripts/flat_timing.sh --development``, which lets the top's nets go
unannotated). The top had no clock tree yet, so a BUFx2 drove about 1,600 clock pins with a 7 ns
slew, and none of these figures is a result. One finding carries over to the routed tile.

The tile's functional SDC does not bound the crossings between ``core_clk`` and the port clocks
inside the partitions. The partition's SDC bounds them by ``set_max_delay -ignore_clock_latency
941`` and ``set_false_path -hold`` in both directions, and signoff never sees them, because the
abstract hides them. Flat, OpenSTA times them between the nearest edges of the two clocks. In
func at SS, 1,404 endpoints failed setup (worst -4064 ps, ``u_port0/u_egress_fifo`` into
``u_port0/u_link_tx``) and 3,229 failed hold (worst -3509 ps, a scan lockup latch into a core
flop). With the partition's four lines added to a copy of the tile's SDC, 592 fewer endpoints
failed each way and the worst hold inside each partition rose to +3.1 ps at FF. What still
failed there lay behind the missing top tree. That comparison ran on the partition's previous
build. The bounds now stand in ``constraints/sms_tile_func_flat.sdc``, which the flat run reads
after the tile's functional SDC and the flow and signoff do not read, since at the tile the
partition's views hold none of these paths and an exception that matches nothing is an error
there. The shift mode has one clock and is not affected.

Not run
~~~~~~~

The flat timing of the routed tile has not been run. Once ``build/sms_tile/final.v`` and
``final.spef`` exist, ``make flat-timing`` runs it (four sessions of about ten minutes each). The
flat run does not look for unconstrained endpoints, which the flow's stages check, and it does not
compare the partition's Liberty views with the flat figures.
