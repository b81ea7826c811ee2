Partition rebuilt from an empty build folder, fourth time
=========================================================

The build folder under /var/cache was empty at the start of this session, for the fourth session
running, so ``make build-port`` rebuilt the partition from synthesis on commit b51b3e0, whose
partition flow is that of run port_route_5.

The build took 42 minutes (02:04 to 02:46, GDS, abstracts and picture included), of which the
detailed route on 14 threads took 25 minutes, against 37 in port_route_5, when a CI run shared
the machine during its first quarter::

   [INFO DRT-0267] cpu time = 04:53:49, elapsed time = 00:25:16, memory = 11091.65 (MB), peak = 14806.80 (MB)
   router_violations 0

The layout picture is byte for byte ``runs/port_route_3.png`` again (same MD5 sum), so none is
added here.

``make signoff-port SIGNOFF_JOBS=6`` (``signoff run signoff/sms_port.toml -j 6 --out
build/signoff/sms_port``) ran whole in 19 minutes, beside the tile's placement::

   SIGNOFF PASS sms_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   figures: ... cell_area_um2=5727.4 wire_length_um=1.9887e+05 power_mw=3.934 period_ns=0.941 setup_slack_ns=0.011239 hold_slack_ns=0.003967 ...

Every figure repeats port_route_5: setup +11.2 ps, hold +4.0 ps, 5,727.4 um2, 3.93 mW.
