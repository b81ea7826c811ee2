Partition rebuilt with shift hold against skew between its clock pins
=====================================================================

In shift the tile drives both clock pins of a partition from scan_clk through different muxes
and trees, and flat timing of the routed tile read the core_clk pins up to about 90 ps after the
port_clk pins at FF (run tile_route_6). The partition had repaired shift hold with no skew between
its pins and tolerated 3.8 ps (run port_skew_1). The flow now has a stage of its own,
``flow/sms_port/clock_skew.tcl``, between the functional tree stage and the plain shift repair.
It loads the shift SDC, takes the ports out of hold repair, and repairs hold twice, once with a
source latency of 100 ps on core_clk and once on port_clk. A latency on one pin moves both ends
of a path inside one tree alike, so only paths between the two trees gain buffers. The ports
keep the plain SDC's budgets in the next stage. The signed-off SDCs and the abstracts carry no
such latency.

This OpenROAD cannot take a path exception or a clock latency back (``unset_path_exceptions``
and ``unset_clock_latency`` stop with ``invalid command name "is_clock_pin"``), so the stage runs
in a session of its own and sets each latency back to 0. The first build stopped there and was
started again after that change (commit d9e514b).

The partition was rebuilt from synthesis in the build folder under /var/cache, which was empty at
the start of this session, on commit d9e514b, and ``signoff run signoff/sms_port.toml`` ran whole
on it::

   SIGNOFF PASS sms_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. image:: port_route_3.png

Repair with one pin late (placement parasitics, FF)::

   core_clk 100 ps late: hold -131.5 ps on 73 endpoints, 1,152 buffers, then +7.5 ps
   port_clk 100 ps late: hold  -50.1 ps on 64 endpoints,   242 buffers, then +6.1 ps

==========================================  =====================  =====================
figure                                      port_route_2           this run
==========================================  =====================  =====================
sign-off setup slack (func, SS)             +16.0 ps               +11.2 ps
sign-off hold slack (FF)                    +3.8 ps                +4.0 ps
setup at global route (flow)                not recorded           -4.8 ps
extracted setup / hold (flow)               +16.0 / +6.5 ps        +11.2 / +6.8 ps
power (workload)                            3.92 mW                3.93 mW
hold buffers (share of cell area)           3,163 (4.10%)          4,566 (5.81%)
of them for skew between the pins           --                     1,394 (1.77%)
cell area                                   5,625 um2              5,727 um2
utilization of the core (own area report)   59.2%                  60.25%
core_clk latest flop / skew (SS)            203.9 / 26.1 ps        203.2 / 25.0 ps
port_clk latest flop / skew (SS)            125.3 / 15.6 ps        125.4 / 15.8 ps
detailed route                              50 min                 45 min, 0 violations
==========================================  =====================  =====================

The global route's setup miss of -4.8 ps was on ``u_ingress.flit_data_reg[4]/D`` in the core
clock's group. The skew repair's buffers sit behind the storage mux that the core-side read
pointer also drives, so they lengthen that core-to-core path too. Extraction brought it back to
+11.2 ps, and sign-off read the same.

Tolerance of the routed partition
---------------------------------

The measurement of run port_skew_1 was repeated on this database (OpenSTA in openroad, final
database at SS and FF with the SPEF read for each corner, shift SDC, a source latency on one
pin), with the ports' hold checks left out, since at the tile the ports meet the tile's own
registers and flat timing judges them:

===========  =========================  =========================
skew         core_clk late, FF / SS     port_clk late, FF / SS
===========  =========================  =========================
0 ps         +12.7 / +47.9 ps           +12.7 / +47.9 ps
60 ps        +12.7 / +47.9 ps           +12.7 / +47.9 ps
90 ps        +12.7 / +47.9 ps           +12.7 / +47.9 ps
100 ps       +5.5 / +47.9 ps            +3.8 / +47.9 ps
110 ps       -4.5 ps (21 endpoints)     -6.2 ps (24 endpoints)
===========  =========================  =========================

So the partition holds shift hold inside itself for either pin up to about 100 ps late, against
3.8 ps before. The worst endpoints at 100 ps are ``u_ingress.flit_data_reg[6]/D`` (core_clk
late) and ``u_link_tx.tx_data_reg[33]/D`` (port_clk late). A first reading of the SPEF once, with
both corners loaded, gave FF figures 1 to 5 ps lower. With the ports' checks left in, the port budgets (counted from one register's
clock, which the latency moves) fail from 30 ps on, as in port_skew_1; those are not paths of the
tile. The tile's clock report now checks in shift that each partition's two pins stay within
100 ps of each other (``shift_pin_skew``, with a bad case), which needs a routed tile and has not
run yet.

Own checks on this build
------------------------

``make clock-report-port`` passed in both modes, ``make scan-shift-port`` shifted both chains
(4,525 and 4,524 flops), ``make reset-unknowns-port`` passed 5 of 5, and ``make area-report-port``
failed on utilization only (60.25% against 52%). The tile is being rebuilt on this partition;
its figures are not in this record.
