Tile grid, placement and clock stage with the fixes from the first sign-off run
===============================================================================

``make cts-tile`` in the main build folder, from the grid stage on, with the fixes that the
whole sign-off run of tile_route_4 called for. The stage scripts are those of commit 540140c (the
SDC, placement and clock scripts of commits eb9bbf0 to 07881f0). Figures are at placement
parasitics, so they are estimates, and paths into the SRAMs rest on their typical-only views.

Fixes
-----

==========================================  ===============================================
miss in tile_route_4                        change
==========================================  ===============================================
13 input ports meet logic unbuffered        ``buffer_ports -inputs`` at placement, with the
                                            scan ports freed from case analysis for it
                                            (586 input buffers)
SRAM supply drop 12.6 to 43 mV              SRAM grid M5 straps 0.216 um wide (were 0.12) and
(10.5 mV allowed)                           M6 straps 10 um apart (were 20)
clock slew 134.5 ps at TT on 231 pins       each of the 18 memory clock pins gets a buffer of
(60 ps allowed)                             its own beside it, driven from its leaf's parent
chain end 74.6 ps from core_clk's mean      scan outputs timed as asynchronous outputs in func
(47.05 ps allowed)                          (6.0 ns, no hold), as port-clock chain ends were
==========================================  ===============================================

The first placement with the input buffers failed the clock stage::

  [ERROR FLW-0837] scan_clk reaches the muxes through BUFx16f_ASAP7_75t_R, not an AND2

With the SDC's 320 ps transition limit (commit dcb3949) the timing-driven placer's repair saw the
scan clock gate's net to the ten clock muxes, which the functional SDC leaves as data, and
buffered it. scan_clk and that net are now dont_touch from the start of placement to its end, and
the clock stage builds their distribution as before.

The second clock stage ran with the scan outputs still held to core_clk's mean. The new port
register step then warned that a top chain ended on a gated register 152 ps after the mean::

  [WARNING FLW-0850] u_read_reg.g_slice\[0\].slice_data_reg\[56\]: core_clk at 592.8 ps at SS, 152.1 ps after the mean

No delay can make a register earlier, and the stitch picks each chain's last flop by place. Since
only a tester reads scan_out, and only in shift, the functional SDC now bounds every chain end by
the shift budget instead. ``signoff run signoff/sms_tile.toml --early`` on the new placement
passed sdc (30 items), constrained (19) and exceptions (3) with that SDC.

Results
-------

=======================================  ====================  ====================
figure (SS setup, FF hold)               tile_route_4 clock    this run
=======================================  ====================  ====================
func setup WNS / TNS after repair        -8.7 ps (dcb3949)     -76.9 / -84.5 ps, 3 endpoints
func hold WNS                            +9.9 ps               +8.3 ps
shift setup / hold                       --                    +272.6 / +10.0 ps
hold buffers, share of the top's area    6.55% (routed)        4.95% (4,484, 326.9 um2)
top registers' core_clk, SS              304.1 to 570.8 ps     340.2 to 633.0 ps
partition core_clk pins, SS              333.7 ps (GRT)        397.6 to 398.8 ps
SRAM clock pins, SS                      388.5 to 449.6 ps     341.6 to 542.2 ps
=======================================  ====================  ====================

The three setup misses are on the read bus into partition 3 (``u_port3/rd_data[33]``,
-76.9 ps) and one bank write register, which the global route's repair takes up. The grid stage
dropped 20 via stacks between M2 and M7 (``PDN-0195``), as in the probe of commit 14ace86.

Shift skew between a partition's clock pins
-------------------------------------------

A step was tried in the shift stage that measured each partition's core_clk and port_clk pins on
scan_clk and added delay buffers on the port mux's scan clock to match them. On placement
parasitics the pins were already within -44.1 to -9.9 ps at SS and -10.9 to +20.2 ps at FF
(core_clk pin minus port_clk pin), so it added nothing, while the routed tile_route_4 had the
core_clk pins about 90 ps late at FF. The estimate misses the partition tree's long wires by that
much, so the step was taken out again. The balance needs global-route or extracted parasitics,
with a shift hold repair after it, and stays open (flat timing, tile_route_4).

Not done here: the own clock report (partition pins 398 ps against 310 ps, top register spread
292.8 ps on these estimates), and any figure after global route. The release run of commit
540140c builds the tile from these scripts.
