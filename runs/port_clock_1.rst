Partition clock trees: SLVT clock cells
=======================================

``make cts-port grt-port`` built the clock trees of ``sms_port`` on the placement of the RTL at
commit d4a281c (the registered egress flit), repaired setup and hold against them with SS and FF
loaded, and routed the result globally. Both stages ran on four threads, the clock stage in about
1.5 min and the global route in about 2 min.

.. image:: port_clock_1.png

Core tree over its budget in RVT
--------------------------------

The first tree was built from RVT buffers (BUFx4, BUFx8 and BUFx12f, clusters of 20 sinks within
30 um) with the clock wires taken as M5. The core tree's latest flop came 323 ps after the
``core_clk`` pin at SS with the late derate, against the budget of 255 ps. The tree builder puts
the 112 clock gates on a tree of their own, and each gate's 64 flops get two more buffer levels
below the gate, so a gated flop sits behind six stages::

   19.84   19.84 ^ core_clk (in)
   40.21   60.05 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_R)
   49.99  110.04 ^ clkbuf_1_1__f_core_clk/Y (BUFx12f_ASAP7_75t_R)
   66.96  177.00 ^ clkbuf_leaf_17_core_clk/Y (BUFx8_ASAP7_75t_R)
   39.56  216.56 ^ u_egress.g_buffer[1].g_word[13].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   46.39  262.95 ^ clkbuf_0_u_egress.g_buffer[1].g_word[13].u_gate.gated_clk/Y (BUFx12f_ASAP7_75t_R)
   39.32  302.27 ^ clkbuf_3_1__f_u_egress.g_buffer[1].g_word[13].u_gate.gated_clk/Y (BUFx12f_ASAP7_75t_R)

The free flops were then balanced to that with four delay buffers at the root of their own tree.
The long tree also cost setup: the only failing path ran from ``scan_in[1]``, whose input delay
counts from a core register near the mean arrival, into the SI pin of a port-domain FIFO flop
under the crossing's 941 ps bound (-1.5 ps after repair, -6.9 ps at global route).

Tree settings tried on the same placement, without repair, all stayed near 300 ps:

==========================================================  ==============  ============
tree                                                        latest (ps)     skew (ps)
==========================================================  ==============  ============
clusters of 20 within 30 um                                 323.1           33.8
gates clustered 16 at a time within 60 um                   324.1           28.0
clusters of 40 within 60 um                                 315.3           26.0
ICGx5 gates driving their flops with no tree below them     307.8           50.4
BUFx8 to BUFx16f with a BUFx24 root                         331.5           42.9
==========================================================  ==============  ============

The ICGx5 variant also left a 185 ps slew at the gated flops' clock pins.

Fix
---

The clock stage now swaps the clock gates to ICGx1 SLVT and builds both trees from SLVT buffers,
with the same clusters. Repair after the tree is kept to RVT cells. The SLVT cells are the 112
gates, 1,492 clock buffers and 113 inverters that the tree builder adds as dummy loads, 1,717 of
the 27,985 cells at global route (6.1%), far under the 35% limit. Nine buffers of the tree serve
each gate's 64 flops, which is where most of them are. The stages after placement read the SLVT
LEF and Liberty beside the RVT ones.

=====================================  ==============  ==============
figure (SS late, FF early)             RVT tree        SLVT tree
=====================================  ==============  ==============
core_clk latest flop                   323.1 ps        207.1 ps
core_clk mean                          300.7 ps        194.5 ps
core_clk skew                          33.8 ps         23.2 ps
port_clk latest flop                   183.7 ps        126.4 ps
port_clk skew                          35.3 ps         26.2 ps
setup WNS at SS after repair           -1.5 ps         +17.7 ps
hold WNS at FF after repair            +5.9 ps         +5.7 ps
hold buffers                           3,987           1,884
hold buffer share of cell area         5.26%           2.56%
=====================================  ==============  ==============

Most hold buffers sit on the read bus, where ``rd_data`` enters with a minimum input delay of 0
and reaches its three egress buffer flops directly, and on the chains' QN to SI links.

Global route
------------

The global route had no overflow on any layer, with a usage of 26% (M2 38%, M3 42%, M4 23%, M5
14%, M6 2%) and 246 mm of wire. Repair against its parasitics added 533 hold buffers.

=====================================  ==============
figure                                 global route
=====================================  ==============
setup WNS at SS                        +7.5 ps
hold WNS at FF                         +3.7 ps
core_clk latest flop, mean, skew       219.1, 202.5, 30.6 ps
port_clk latest flop, skew             135.3, 32.2 ps
hold buffers                           2,417 (3.26%)
=====================================  ==============

The latencies and skews here are OpenROAD's, on estimated parasitics. The shift mode was not
timed by the flow, and the clock-pin slew at TT was not measured at this stage.
