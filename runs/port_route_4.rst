Partition rebuilt from an empty build folder
============================================

The build folder under /var/cache was empty at the start of this session, so ``make build-port``
rebuilt the partition from synthesis on commit 12c9080. No input of the partition's flow has
changed since run port_route_3 (commit d9e514b). The run took 77 minutes on the flow's pinned
thread counts, of which the detailed route took 50 minutes on 8 threads::

   [INFO DRT-0267] cpu time = 06:09:48, elapsed time = 00:50:17, memory = 10892.70 (MB), peak = 13086.96 (MB)
   router_violations 0

``signoff run signoff/sms_port.toml -j 6`` ran whole on the new database and GDS in 23 minutes::

   SIGNOFF PASS sms_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every figure repeated run port_route_3 exactly:

=========================================  ====================  ====================
figure                                     port_route_3          this run
=========================================  ====================  ====================
setup at global route (flow)               -4.8 ps               -4.8 ps
hold at global route (flow)                +7.1 ps               +7.1 ps
extracted setup / hold (flow)              +11.2 / +6.8 ps       +11.2 / +6.8 ps
sign-off setup / hold slack                +11.2 / +4.0 ps       +11.2 / +4.0 ps
core_clk latest flop, skew (SS)            203.2 ps, 25.0 ps     203.2 ps, 25.0 ps
port_clk latest flop, skew (SS)            125.4 ps, 15.8 ps     125.4 ps, 15.8 ps
cell area, hold buffers                    5727.4 um2, 5.81%     5727.4 um2, 5.81%
power (workload)                           3.93 mW               3.93 mW
=========================================  ====================  ====================

The project's own checks then ran on the routed partition. Flat timing passed in both modes at SS
and FF (func SS setup +11.2 ps, func FF hold +7.0 ps, shift FF hold +9.6 ps). The clock report
passed in both modes. The scan shift passed both chains (201 and 202 bits out after 4,525 and
4,524 flops), and the four-state reset simulation passed all five groups of outputs. The area
report failed on its one known item, utilization 60.25% of the core against 52%, which stays in
``signoff/pending`` (51.97% at the floorplan).
