Partition placement: egress flit register
=========================================

``port_place_2`` missed setup by 44.5 ps on 20 endpoints, every one a D pin of the egress FIFO's
storage, reached from the serializer's flit index through the 48:1 flit mux and the FIFO's write
mux in one cycle. Commit d4a281c registers the selected flit (64 data bits and last) ahead of the
FIFO write, which costs one core cycle of the credit loop (the plan's credit loop keeps 20.4 ns of
slack at three buffers) and 68 flops. All eleven bench runs still pass, with 425.01 Gb/s in the
workload run.

``make place-port`` at commit d4a281c, four threads.

.. image:: port_place_3.png

=========================  ===============  ===============
figure                     port_place_2     port_place_3
=========================  ===============  ===============
synthesized cells          26,170           26,288
placed cells               24,661           23,653
cell area, utilization     4,938 um2, 52%   4,880 um2, 51%
setup WNS at SS (func)     -44.5 ps         -3.9 ps
setup TNS                  -1,363 ps        -3.9 ps
hold WNS at FF             +2.4 ps          +4.0 ps
=========================  ===============  ===============

The flit mux path now ends at the flit register with 103 ps to spare. The one failing endpoint is
``scan_out[1]`` in func, which carries the bus budget (564.6 ps of output delay) so that it is
constrained in every mode: the chain's last flop, ``u_egress.g_buffer[2].g_word[15].stored_reg[41]``,
sits away from the west edge, and the path takes three wire buffers to the pin (350.3 ps against
346.4 ps). Timing repair after the clock tree buffers this single net, so no change is made here.

Not run: clock tree, routing, extraction, hold repair and IR drop.
