The tile rebuilt, and a global route at dense-track capacitance
================================================================

The build folder under /var/cache was empty at the start of this session, so the database of run
tile_route_9, whose detailed route was running at the last landing, was lost. ``make build-tile``
rebuilt the tile on the partition of run port_route_4, from commit 3c32199, whose only change to
the tile's flow since tile_route_9 is that the global route also writes its last parasitic
estimate as SPEF (``global_route_SS.spef`` and ``global_route_FF.spef``).

Every stage repeated its earlier run exactly:

=========================================  ==============  ==========================  ==========================
figure                                     earlier run     there                       this run
=========================================  ==============  ==========================  ==========================
setup / hold after the trees' repair       tile_clock_10   -11.9 / +3.0 ps             -11.9 / +3.0 ps
hold buffers after the shift repair        tile_clock_10   7,828 (8.16%)               7,828 (8.16%)
wire length after the first route          tile_route_9    4,005,126 um                4,005,126 um
setup after the first route                tile_route_9    -57.8 / -1,784.2 ps         -57.8 / -1,784.2 ps
setup / hold after repair                  tile_route_9    -19.5 / +9.8 ps             -19.5 / +9.8 ps
hold buffers, cell area                    tile_route_9    8,066 (8.35%), 7,041.3 um2  8,066 (8.35%), 7,041.3 um2
=========================================  ==============  ==========================  ==========================

Placement took 65 minutes, the trees 19 and the global route 1 h 44 min, of which the first
route took 1 h 23 min (``GRT-0303``; 1 h 17 min in tile_route_9). Read back from its SPEF in a
fresh session, the global route's estimate gives -18.1 ps on the same worst path against the
stage's own -19.5 ps, so the SPEF carries the estimate closely enough to time the routed tile's
paths on it (``make compare-paths-tile``).

Global route at dense-track capacitance
---------------------------------------

Run rc_density_1 found that a wire between two neighbours on adjacent tracks carries 1.3 to 1.8
times the capacitance of the platform's per-layer estimate on M4 to M7. As a trial, a second
global route ran from this run's clock database in a separate work tree, with the stage changed
only in M4 to M7's capacitance, set to the dense-track figures of that run (0.245, 0.250, 0.267
and 0.267 fF/um)::

   set_layer_rc -layer M4 -capacitance 0.245

==============================================  ====================  ====================
figure (global-route estimate, SS)              flow                  dense-track trial
==============================================  ====================  ====================
wire length after the first route               4,005,126 um          4,024,587 um
func setup WNS / TNS after the first route      -57.8 / -1,784.2 ps   -233.8 / -39,649.8 ps
func hold WNS after the first route (FF)        -10.4 ps              -30.1 ps
electrical repair                               71 buffers, 59 nets   511 buffers, 293 nets
setup repair: iterations                        535                   2,089
setup repair: cells resized, buffers added      310, 8                1,677, 22
func setup WNS / endpoints after setup repair   -18.7 ps, 2           -85.3 ps, 355
==============================================  ====================  ====================

With every upper-layer wire counted as if it ran between two neighbours, the worst path loses
176 ps, about the 150 ps by which the routed tile of run tile_route_6 fell short of its own
global route on the same write-data and read-data wires. This is consistent with coupling to
neighbouring wires as the cause of that gap, but it is an upper bound: not every wire runs
between two neighbours. The factor on the routed tile itself comes from
``make compare-paths-tile`` on this run's routed database.

At the dense figures the setup repair began at -199.2 ps on 1,070 endpoints and levelled off at
-85.3 ps (TNS -5,637.2 ps, 355 endpoints), with ``u_port7/cfg_wdata[1]`` the worst and the
partitions' read-data pins next, mostly by resizing. So even if every upper-layer wire had
neighbours on both sides, the repair would recover about 150 of the 234 ps, and the rest would
need a change of structure (the register port's and read register's drivers nearer the far
partitions, or spacing on the longest wires). The trial's hold repair, incremental route and
reports were still running at this record's writing, and its database was not routed.

Note that the repair's log counted 2,089 iterations although the stage passes
``-max_iterations 1200``, so that option does not bound the printed count as the stage's comment
assumes. In the flow's own run the repair ended after 535, so the flow was not affected.
