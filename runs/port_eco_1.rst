Repair after routing on the partition, second attempt
=====================================================

The tile needs a stage that repairs timing on the routed database and routes only what changed
(run tile_route_4 found that the incremental detailed route stopped with DRT-1231 on an untouched
pin). This run tried the recovery that sign-off's closing notes give for ASAP7: destroy the wires
of the net that DRT-1231 names and run the router again. It ran on a copy of the routed
partition (``routed.odb`` of run port_route_2, with its ``final.spef``), outside make, at four
threads, with a script that repairs on the extracted parasitics with clock nets held, legalizes
only new and resized cells (the rest locked), destroys the wires of every changed net, routes
them globally (incremental), and then loops over the detailed route.

=====================================  =========================  =========================
figure                                 margins 40 / 15 ps         margins 20 / 8 ps
=====================================  =========================  =========================
timing before, func SS / FF            +16.0 / +6.5 ps            +16.0 / +6.5 ps
cells added by repair                  2,760 (2,758 hold)         6 (hold)
nets changed and routed globally       5,521, overflow 0          14, overflow 0
router rounds stopped by DRT-1231      3, then the run stopped    4, then the loop's limit
violations after the first pass        7,356 (round 4)            1,213 and 1,147 (round 4)
peak memory                            12.9 GB                    12.9 GB
=====================================  =========================  =========================

Each round stopped on one pin, always the same three in the same order whatever the repair had
changed::

  [INFO FLW-0922] round 1 stopped with DRT-1231 on u_ingress.g_buffer\[1\].g_word\[5\].stored_reg\[18\]/D; wires destroyed on net1016
  [INFO FLW-0922] round 2 stopped with DRT-1231 on u_ingress.g_output_word\[5\].stored_reg\[43\]/SE; wires destroyed on net3084
  [INFO FLW-0922] round 3 stopped with DRT-1231 on u_egress.g_buffer\[1\].g_word\[10\].stored_reg\[59\]/SE; wires destroyed on net3052
  [INFO FLW-0922] round 4 stopped with DRT-1231 on u_ingress.g_buffer\[1\].g_word\[13\].stored_reg\[26\]/SI; wires destroyed on net5835

In the fourth round the router got past its first pass and two repair iterations (1,213 and
1,147 violations left) before it stopped on a fourth pin. With six new cells the router still
reworked the whole block, about 20 minutes a round on the partition. ``pin_access`` on the same
database reports no pin without an access point (``#stdCellPinNoAp = 0``), so the pins cannot be
found ahead of the router.

Repair on a routed database is therefore not in the flow. Timing has to be met before the
detailed route, and a later repair would mean a new detailed route of the whole level from its
global-route guides, which the closing notes report as clean on another block. The scripts of
this run are kept out of the project.
