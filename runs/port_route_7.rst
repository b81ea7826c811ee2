Partition rebuilt on the RTL without resets on its held FIFO words
====================================================================

The build folder under /var/cache was empty again, and the partition's RTL had changed at commit
e7b2816: the storage of both clock-crossing FIFOs lost its reset, so that a word changes only
when it is written, and every assertion now turns off in test mode. ``make build-port`` rebuilt
the partition from synthesis on commit 07c837e (22:01 to 23:17).

Synthesis gives 25,546 cells (sign-off's count), and the outline, sized from the synthesized area
at 52%, is 140.292 x 71.28 um (10,000 um2). The detailed
route took 55 minutes on 14 threads, against 25 in port_route_6, because testbench builds shared
the machine. It was clean after seven iterations::

   [INFO DRT-0199]   Number of violations = 10365.   (iterations 0 to 6: 10,365, 1,215, 689, 17, 3, 3, 0)
   router_violations 0
   setup_wns_ps 25.7
   hold_wns_ps 8.1
   hold_share_pct 5.81

``signoff run signoff/sms_port.toml -j 8 --out build/signoff/sms_port --record`` ran whole in
21 minutes, beside the tile's placement::

   SIGNOFF PASS sms_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: ... synth_cells=25546 die_area_um2=10000 core_area_um2=9547.7 cell_area_um2=5733.8 wire_length_um=1.9781e+05 power_mw=3.9321 period_ns=0.941 setup_slack_ns=0.023949 hold_slack_ns=0.007694 ...

With --record it wrote its figures to ``runs/signoff.csv`` and did not compare them (record N/A).

==========================  =====================  =====================
figure                      port_route_6           port_route_7
==========================  =====================  =====================
setup slack (sign-off)      +11.2 ps               +23.9 ps
hold slack (sign-off)       +4.0 ps                +7.7 ps
cell area                   5,727.4 um2            5,733.8 um2
power                       3.93 mW                3.93 mW
utilization (own report)    60.25%                 60.05%
==========================  =====================  =====================

Own checks on the routed partition, run beside the tile's placement:

- ``make clock-report-port``: PASS in both modes (core_clk 204.5 ps insertion and 23.3 ps skew at
  SS, port_clk 118.7 ps and 11.8 ps).
- ``make area-report-port``: fails only on utilization, 60.05% against 52% (pending row
  ``port_utilization``); hold buffers 5.81% of the area, SLVT 5.26% of the cells.
- ``make flat-timing-port``: PASS in both modes at SS and FF.
- ``make scan-shift-port``: PASS, both chains (201 and 202 bits out).
- ``make flat-timing-selftest``: 9 of 9 cases as expected once the reset-spread check read each
  path end before the next search (its first try stopped sta with signal 11). The partition's two
  core_clk synchronizers of core_rst_n lie 85.5 ps apart against a limit of 895.3 ps (941 ps less
  a setup and hold window of 45.7 ps), and with core_clk at 20 ps the case fails as it must.
- ``make reset-unknowns-port``: FAIL, 3 passed and 2 failed. wr_req and wr_dest are unknown at
  every one of the 200 samples after reset.

The reset simulation's miss
---------------------------

The unknown comes from the ingress FIFO's write pointer. Synthesis turned the next-state logic of
``u_ingress_fifo.write_gray_reg[3]`` (Gray and binary top bits merged) into
``D = (Q | a) & !(Q & b)``, which in reset, with a = 0 and b = 1, is ``Q & !Q``: 0 in the
hardware, but unknown in a four-state simulation that starts the flop unknown. The pointer stays
unknown through the reset, so the read end's valid flag, the flit register and then wr_req and
wr_dest follow it. Traced in Icarus on the routed netlist::

   DBG3 t=30000 g3 QN x D x d3 x n1086 0 n16166 1 clk 1

The synthesized netlist fails the same way, so it is synthesis, not the layout. Nothing in the
flow keeps a synchronous reset as the last gate in front of its flop, and the earlier netlists
passed only because synthesis happened not to fold the reset into logic that reads the flop's own
output. As a trial outside the flow, a techmap ahead of ``dfflibmap`` that turns every
synchronous-reset flop into a plain flop behind an AND2 (OR2 for a set) of the reset and its data
made the synthesized partition pass all five control outputs, for 855 more cells (26,401) and
39.4 um2 more area (4,340.7 um2, +0.9%). The tile's synthesized netlist fails the same way with
the partition's (16 of 17 control outputs unknown, every tx_valid and tx_last), and with the same
techmap on both levels it passes 17 of 17, for 748 more cells at the top (24,545) and 60.2 um2
(+0.1%). The flow does not have it yet: it changes every level's
netlist, and so needs a new layout of both levels, which this run did not have time for. The
miss stands in ``signoff/pending`` as ``port_reset_unknowns``.
