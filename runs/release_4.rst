make signoff from a clean clone, with the rebuilt tile
=====================================================

``make signoff`` on a clean clone of commit c528002, with the release build folder under
/var/cache and an empty HOME. The partition's stages were skipped (their inputs had not changed
since run release_3), the tile's placement and trees were taken over from the build of run
tile_place_6 with the same input hashes, and every other tile stage ran (record
``runs/tile_route_6.rst``).

=============================  ==================================================================
step                           result
=============================  ==================================================================
build-port                     passed in 0 s (every stage up to date)
build-tile                     passed in 15,319 s: global route, repair, detailed route, fill,
                               extraction, GDS and the picture
signoff-port                   ``SIGNOFF PASS sms_port: 26 passed`` in 790 s
signoff-tile                   running at the time of this record
=============================  ==================================================================

The partition's sign-off figures equal those of runs port_route_2 and release_1 to release_3:
setup +15.957 ps (func SS), hold +3.837 ps, 3.9151 mW, 25,258 synthesized cells. Its mutants check
passed both bars and named three survivors of its own draw (``u_egress.capture`` with the core
reset synchronizer's output stuck at 1, and ``u_ingress.buffer_taken`` and
``u_ingress.write_flit`` stuck at 1), which the bench does not catch yet.

The project's own checks were started by hand on the same build folder while the tile's sign-off
run went on, from the clean clone (``scripts/run_checks.sh reports flat-timing scan-shift
reset-unknowns check-wells-tile``):

=============================  ==================================================================
check                          result
=============================  ==================================================================
reports                        failed: the clock report of the clean clone stopped on the tile
                               SDCs' max transition, which it did not apply. Commit e221622
                               applies it; that report's figures are in tile_route_6's record.
                               The area reports ran: the tile passes (hold buffers 6.72%, no
                               SLVT), the partition fails only utilization (59.17% against 52%)
flat-timing                    failed, with the figures in tile_route_6's record: func SS setup
                               -181.8 ps, shift hold -34.6 ps (SS) and -84.3 ps (FF)
scan-shift, reset-unknowns,    still running at the time of this record (the partition's shift
check-wells-tile               simulation had finished, the tile's was simulating)
=============================  ==================================================================

``make signoff`` itself goes on with the tile's sign-off run and then runs these checks again
after it, with the clean clone's scripts.
