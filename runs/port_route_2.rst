Partition signed off
====================

The partition was built again from its floorplan with the fixes of run port_route_1: ``port_clk``
on the inner edge beside ``core_clk``, ``scan_en`` and ``scan_mode`` freed for input buffering and
design repair, 12 ps of hold margin at global route, and the router on eight threads. The whole
build from the floorplan to the six abstracts took 64 minutes, of which the detailed route took
50 (6 h 12 min of CPU), with no router violation. Then ``signoff run signoff/sms_port.toml
--record`` ran whole, in both modes::

   SIGNOFF PASS sms_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. image:: port_route_2.png

=================================  =====================  =====================
figure                             port_route_1           port_route_2
=================================  =====================  =====================
sign-off setup slack (SS)          +29.7 ps               +16.0 ps
sign-off hold slack (FF)           +2.9 ps                +3.8 ps
electrical                         fail (scan_en 300 ns)  pass
gate-level runs                    0 of 22                22 of 22
power (workload)                   not measured           3.92 mW
core_clk latest flop / skew (SS)   207.6 / 31.9 ps        203.9 / 26.1 ps
port_clk latest flop / skew (SS)   115.8 / 23.6 ps        125.3 / 15.6 ps
hold buffers (share of cell area)  2,636 (3.55%)          3,163 (4.10%)
cell area                          5,414 um2              5,625 um2
=================================  =====================  =====================

The hold margin of 12 ps at global route left +6.5 ps in the flow's own timing after extraction
and +3.8 ps in sign-off's, so the margin bought about 1 ps at sign-off and 527 hold buffers. The
port tree's latest flop moved 10 ps later because its root is now on the inner edge, 70 um from the
link logic. The figures were written to runs/signoff.csv by ``--record``.

The project's own area report (``make reports``) gives a utilization of 59.2% of the core after
routing, against the 52% that sized the outline at the floorplan (51.97% there), so that item of
the own report fails and is listed as open.
