RTL freeze
==========

The RTL is frozen at commit 020ccd9 ("Register each link pin once at the tile on its port clock"),
the last commit that changed ``rtl/``, ``macros/`` or ``design.json``. Later RTL changes need a
reason from a report, a review finding or a failing test, named in the commit and in a run record.

RTL changes that the physical runs called for
---------------------------------------------

==========  ======================================================  =============================
commit      change                                                  report line that called for it
==========  ======================================================  =============================
d4a281c     register the egress flit between the 48:1 flit mux      setup WNS -44.5 ps on 20 egress
            and the egress FIFO write                               FIFO D pins (run port_place_2,
                                                                    record port_place_3)
020ccd9     one flop of the tile on each link pin, on the port      ``-175.02 slack (VIOLATED)`` on
            clock after its mux (``sms_link_stage``)                ``port1_tx_data[39]`` (run
                                                                    tile_clock_3)
==========  ======================================================  =============================

What stands behind the freeze
-----------------------------

=========================================  ==================================================
item                                       state, and the run that gave it
=========================================  ==================================================
bench, eleven runs on the RTL              all BENCH PASS, 425.01 Gb/s in the workload run
                                           (``signoff-function`` in CI, which passed on a
                                           clean clone of commit 48eef22 on 25 December)
mutants                                    46 of 50 caught; four survivors, with their reasons
                                           in the verification section "Coverage and mutants"
coverage                                   100% of lines, 99.6% of branches, above the 90%
                                           bar (``signoff-function`` in CI)
partition                                  SIGNOFF PASS sms_port on its routed GDS, both
                                           modes, rebuilt from an empty build folder in this
                                           freeze's session (run release_2)
tile                                       placed, with both modes' clock trees and hold
                                           repair (run tile_clock_7); global and detailed
                                           route, GDS and the tile's sign-off run are not done
=========================================  ==================================================

No report of the tile so far calls for an RTL change: its open items are in the floorplan and the
flow (the routing of the partition rows, run tile_route_1; the clock-tree budgets and the
partition's utilization in ``signoff/pending``). The freeze is declared before the tile's routed
sign-off run, so an RTL change may still follow from it, with its report line.
