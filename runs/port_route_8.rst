Partition rebuilt with every synchronous reset in front of its flop
=====================================================================

Run port_route_7's netlist failed the four-state reset simulation, because synthesis had folded a
synchronous reset into logic that reads the flop's own output. Synthesis now keeps each
synchronous reset as an AND2 (an OR2 for a set) in front of its flop (commit 371ec54), and
``make build-port`` rebuilt the partition from synthesis on commit 371ec54 (00:25 to 02:17).

The synthesized partition has 26,646 cells and 4,334.5 um2 (4,301.3 um2 in port_route_7), and its
outline, sized from that area at 52%, grew to 140.67 x 71.55 um. The detailed route took 66
minutes on 14 threads, with a CI run beside it for its last quarter, and was clean after five
iterations::

   [INFO DRT-0199]   Number of violations = 10449.   (iterations 0 to 4: 10,449, 1,268, 775, 4, 0)
   router_violations 0

==========================  =====================  =====================
flow's figure               port_route_7           port_route_8
==========================  =====================  =====================
setup, global route         +12.7 ps               +6.0 ps
setup, routed               +25.7 ps               +15.4 ps
hold, routed                +8.1 ps                +5.5 ps
cell area                   5,733.8 um2            5,778.8 um2
hold buffers                5.81%                  5.32%
==========================  =====================  =====================

Routed setup slack is 10.3 ps lower than in port_route_7. The worst paths of the two runs were
not compared, so how much of that the gate in front of each reset flop costs is not known.

``signoff run signoff/sms_port.toml -j 6 --out build/signoff/sms_port --record`` ran whole in
39 minutes, beside the tile's floorplan and placement::

   SIGNOFF PASS sms_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: ... synth_cells=26646 die_area_um2=10065 core_area_um2=9611.2 cell_area_um2=5778.8 wire_length_um=1.9637e+05 power_mw=3.913 period_ns=0.941 setup_slack_ns=0.015699 hold_slack_ns=0.006735 ...

Sign-off reads setup +15.7 ps and hold +6.7 ps, static IR drop 0.23% (VDD) and 0.19% (VSS),
mutants 29 of 30 and 19 of 20 of its own draw, and coverage by the partition's own bench 97.1% of
lines and 97.2% of branches. The lines left out include the assertion flags of sms_async_fifo
(``test_state`` set by scan_mode), since the partition's bench never enters test mode.

Own checks on the routed partition, after the sign-off run:

- ``make reset-unknowns-port``: PASS, 5 of 5 control outputs known at every sample after reset
  (3 of 5 in port_route_7), and every data output known too.
- ``make clock-report-port``: PASS in both modes (core_clk 206.6 ps insertion and 26.0 ps skew
  at SS, port_clk 119.7 ps and 10.8 ps).
- ``make area-report-port``: fails only on utilization, 60.13% against 52% (pending row
  ``port_utilization``); hold buffers 5.32% of the area (func 4.24%, shift 1.08%), SLVT 5.14% of
  the cells.
- ``make flat-timing-port``: PASS in both modes at SS and FF.
- ``make scan-shift-port``: PASS, both chains (201 and 202 bits out).
- ``make flat-timing-selftest``: 9 of 9 cases as expected, among them the reset-spread cases on
  this partition (its pair within the limit, and the case with core_clk at 20 ps failing).
