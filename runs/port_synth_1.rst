Partition synthesis: cell buffers and the ABC script
====================================================

The first synthesis of ``sms_port`` counted the partition at both legal values of
``CELL_BUFFERS`` and chose the ABC script that the flow keeps. Both runs read the RTL of commit
6f8fa16 with the flow of commit e58d278 (``make synth-port`` and ``make count-port``), mapped to
RVT cells at SS with a 941 ps target. ``make count-port`` synthesizes from a copy of the package
under ``build/`` with the value set to 2, so the committed package is never edited.

Cell buffers
------------

=================  ===========  ===========
``CELL_BUFFERS``   3            2
=================  ===========  ===========
cells              26,170       28,851
cell area (um2)    4,324.2      4,029.1
flops (DFFHQNx1)   9,013        7,485
clock gates        112          80
BUFx2 from ABC     3,677        5,601
=================  ===========  ===========

At 3 the count lies 170 cells from the planned 26,000 and at 2 it lies 2,851 above it, so the
package keeps 3. Two buffers save 1,528 flops, but the 16-entry egress FIFO and its read mux
bring in more buffers and inverters than the flops save, so the count at 2 is the larger one
although its area is 7% smaller.

ABC script
----------

Yosys's default ABC script with a delay target left each 32-bit statistics counter of
``sms_port_regs`` as a ripple of OR gates. The worst path at synthesis (ideal clocks, no wires,
the functional SDC with its uncertainty and derates) ran from ``u_ingress.flit_index_reg[3]``
to ``u_regs.rx_drops_route_reg[31]`` through 14 gates::

   67.90   67.90 v u_ingress.flit_index_reg[3]/QN (DFFHQNx1_ASAP7_75t_R)
   95.34  213.25 v _29035_/Y (OR5x1_ASAP7_75t_R)
   ...                       eight OR5x1, one OR4x1, two OR3x1
   28.57 1197.48 ^ _39381_/Y (AND2x2_ASAP7_75t_R)

``flow/common/abc_speed.script`` adds one round of SOP balancing (``&if -g``) ahead of the
choice computation and the delay mapping, which turns that chain into a tree.

======================  ===============  ==================
ABC script              Yosys default    abc_speed.script
======================  ===============  ==================
cells                   26,300           26,170
cell area (um2)         4,303.9          4,324.2
worst setup slack (ps)  -314.6           +183.9
total negative (ps)     -10,491.9        0
======================  ===============  ==================

The adders are mapped by ABC from generic gates, with no adder map, and synthesis ran without
``-noabc``. The SLVT share is 0%, since only RVT cells are used.

Not checked here: the slack above has no wires and no clock tree, and the count at two
buffers was taken at synthesis only, with no placement.
