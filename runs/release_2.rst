Rebuild from an empty build folder
==================================

This session's machine began with an empty build folder, so every result below was rebuilt from
committed files: ``make build-port`` (commit db4f072; the partition's files are unchanged since
020ccd9 but for the flow's records), then ``signoff run signoff/sms_port.toml -j 8 --record``, the
partition's own checks, and ``make build-tile`` up to the tile's global route. These are the steps
of ``make signoff`` run one by one beside the tile's work, not ``make signoff`` itself.

=============================  ==================================================================
step                           result
=============================  ==================================================================
build-port                     passed in about 60 minutes (synthesis 22:29 to the picture 23:29):
                               synthesis to GDS, the abstracts written one corner and mode a
                               session, and the picture
signoff-port                   ``SIGNOFF PASS sms_port: 26 passed`` in about 17 minutes
clock-report-port              PASS in both modes: core latest 203.9 ps, skew 26.1 ps at SS;
                               port 125.3 ps, 15.6 ps
area-report-port               FAIL on utilization only, 59.17% against 52% (pending row
                               port_utilization); SLVT 5.62%, hold buffers 4.10%
scan-shift-port                2 passed: both chains (4,525 and 4,524 flops)
reset-unknowns-port            5 passed
flat-timing-port               PASS in func and shift at SS and FF
tile to the clock stage        the same figures as run tile_clock_7 (hold buffers 6,180, 7.05%
                               of 6,394.8 um2; func setup +10.0 ps, hold +8.7 ps)
tile global route              see run tile_route_1
=============================  ==================================================================

The partition's sign-off figures equal those of runs port_route_2 and release_1: setup +15.957
ps (func SS), hold +3.837 ps, power 3.915 mW (3.91508 against 3.91523 before, in the fifth
figure). So the partition's flow repeats at its fixed thread counts, as in release_1.
