Partition route and first whole sign-off run
============================================

``make gds-port abstract-port`` took ``sms_port`` from the global route of run port_clock_1 to
a detailed route, fill, extraction, GDS and abstracts, on four threads. Then
``signoff run signoff/sms_port.toml`` ran whole for the first time, in both modes.

.. image:: port_route_1.png

Route
-----

The detailed route took 2 h 16 min of wall time (8 h 44 min of CPU) and ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   router_violations 0

A first complete route was lost when fill found no filler for the SLVT clock cells, so the route
is now saved before fill (``routed.odb``) and fill takes SLVT fillers too. Timing after extraction
reads the SPEF once for each corner, because ``extract_parasitics`` alone left the timer without
wires.

===============================  =====================  =====================
figure                           global route (port_     detailed route and
                                 clock_1)               extraction
===============================  =====================  =====================
setup WNS at SS                  +7.5 ps                +27.2 ps
hold WNS at FF                   +3.7 ps                +3.4 ps
core_clk latest flop / skew      219 / 30.6 ps          207.6 / 31.9 ps
port_clk latest flop / skew      135 / 32 ps            115.8 / 23.6 ps
hold buffers (share of area)     3.3%                   2,636 (3.55%)
cell area, utilization           5,398 um2              5,414 um2, 57% of the core
===============================  =====================  =====================

The whole sign-off run
----------------------

The run passed 22 checks (lock, size, structure, design, lvs, equiv, grid, placement, routing,
drc, timing, crossings, bench, mutants, coverage among them) and failed five. Its own figures were
a setup slack of +29.7 ps and a hold slack of +2.9 ps. The failures::

   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 9162 pins over; worst u_egress.g_buffer[2].g_word[14].stored_reg[0]/SE 300.5 ns (at most 0.32)
         fail port_buffers: 6 ports meet logic with no buffer or pad between: cfg_addr[1], cfg_wdata[1], core_rst_n, port_rst_n, scan_in[1] and 1 more
   FAIL  gatesim      0 of 22 items passed
         fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: sms_queue_ctrl.sv:109: Assertion failed
   ERROR power        the workload test=workload fails on the final netlist: ERROR 9990.710 ns: scan_out is 05575 in functional mode
   ERROR ir           (the same)
   ERROR record       runs/signoff.csv has no row for sms_port

Diagnosis and fixes
-------------------

``scan_en`` reached its 9,161 scan flops and clock gates on one unbuffered net. The functional SDC
holds it at 0 by case analysis, and ``repair_design`` leaves a constant net alone. The same
holds for ``buffer_ports``, so the inputs that drive logic directly had no buffer. The placement
stage now frees ``scan_en`` and ``scan_mode`` for ``buffer_ports -inputs`` and ``repair_design``
and sets the case analysis again afterwards (commit c8926e3).

The gate-level runs start every flop at a random value. The synchronized resets that guard the
design's assertions were then random too, and the top's queue counter assertion fired at 1 ns,
before any reset had reached the synchronizers. The bench now holds assertions off until every
synchronizer has seen its reset. Its check that ``scan_out`` is zero in functional mode was only
true of the RTL, where the scan outputs are tied low. With the chains inserted they follow the
chains' last flops, so the bench now checks only that they are driven. All eleven runs still pass
on the RTL.

The hold slack of +2.9 ps leaves no room for the 4 to 6 ps that hold inside a block is known to
lose in flat timing, so hold repair at global route now keeps 12 ps. The router now runs on eight
threads. The second route (run port_route_2) also moves ``port_clk`` to the inner edge, for the
tile.
