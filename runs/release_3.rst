make signoff from a clean clone
===============================

``make signoff`` on a clean clone of commit 8a6967c, with its build folder under /var/cache
starting empty and an empty HOME. The partition's part ran through, and the run was then stopped
and started again on a clean clone of commit 540140c with the same build folder, so that the tile
is built from the fixes of run tile_clock_8. Every stage reruns only when the content of its inputs
changes, so the partition's stages were skipped in the second start (``build-port passed in 1 s``).

=============================  ==================================================================
step                           result
=============================  ==================================================================
build-port (8a6967c)           passed in 3,373 s: synthesis to GDS, the abstracts one corner
                               and mode a session, and the picture
signoff-port (8a6967c)         ``SIGNOFF PASS`` in 909 s
build-tile (540140c)           running at the time of this record
=============================  ==================================================================

The partition's sign-off figures equal those of runs port_route_2, release_1 and release_2: setup
+15.957 ps (func SS), hold +3.837 ps (shift FF), 3.915 mW, static drop 0.19%, 0 router
violations, utilization 59.5%.
