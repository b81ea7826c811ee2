# sms_tile, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Port clocks, 830.08 MHz at +100 ppm
for {set port 0} {$port < 8} {incr port} {
  create_clock -name port${port}_clk -period 1204.5 [get_ports port${port}_clk]
}
set_clock_uncertainty -setup 36 [get_clocks port*_clk]
set_clock_uncertainty -hold 8 [get_clocks port*_clk]

# Register port clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Scan mode off: the tile's clock muxes pass core_clk, the port clocks and cfg_clk, and the
# reset synchronizers drive their outputs.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable off: scan flops capture their functional input and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The scan inputs are held low outside test, so the chains' first flops see a constant SI.
set_case_analysis 0 [get_ports scan_in*]

# Outside drivers and loads
# write_timing_model counts a clock port's driving cell into every arc, so the tile's timing views
# are written with abstract_views set and no driving cell on the clocks.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists abstract_views] || !$abstract_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports *_clk]
}
set_load 5 [all_outputs]

# Transition limit at the top of the cells' delay tables, which sign-off's electrical check also
# holds every pin to. The partition's abstract gives its pins no limit of their own, so without
# this the read bus reached a partition pin with a 2,083 ps transition and 695 ps of wire delay,
# unseen by repair, and 1,008 pins were over 320 ps at SS (run tile_route_4).
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their arcs take 10% each way in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# Link interfaces, 783 ps each way outside the tile
for {set port 0} {$port < 8} {incr port} {
  set outside [at_mean_arrival port${port}_clk]
  set rx [get_ports port${port}_rx_*]
  set tx [get_ports port${port}_tx_*]
  set_input_delay {*}$outside -max 783 $rx
  set_input_delay {*}$outside -min 0 $rx
  set_output_delay {*}$outside -max 783 $tx
  set_output_delay {*}$outside -min 0 $tx
}

# Register port
set outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 4000 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 4000 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Scan outputs. Only a tester reads them, and only in shift, where they are timed on scan_clk
# against their 4.0 ns budget. Here the chains' last flops still toggle them, from whichever
# domain and clock gate ends each chain, so each is bounded as an asynchronous output by the same
# budget: the 10 ns scan period less 4.0 ns outside. Held to core_clk's mean arrival instead, a
# top chain that ended on a gated register failed sign-off's skew at port registers (74.6 ps
# from the mean against 47.05 ps, run tile_route_4), and partition 3's chain end, in its port
# domain, crosses the whole tile to the west edge (932 ps).
set_max_delay -ignore_clock_latency 6000 -to [get_ports scan_out*]
# No register outside reads them in this mode, so no hold check applies.
set_false_path -hold -to [get_ports scan_out*]

# Clock crossings between cfg_clk and core_clk. The request and acknowledge pass two-flop
# synchronizers, and the address, write data and read data are held until the synchronized
# handshake has been seen, at least two destination edges later. One core period bounds the
# skew between the handshake bit and the data it qualifies, so that the data is stable one core
# cycle before it can be captured.
set_max_delay -ignore_clock_latency 941 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Hold does not apply across the crossings: the synchronizers sample asynchronously.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# The top's two scan chains pass between clock domains through a lockup latch into the next flop's
# scan input, which scan_en held at 0 keeps from capturing in this mode. Which domains meet there
# follows the placement (cfg_clk to port0_clk and port0_clk to cfg_clk in run tile_route_1), so
# every path out of a lockup latch is bounded as a crossing, within one core period. The latches
# come with the chains, after global placement, and until then there is no such path.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  # Each path out of a lockup latch runs between two domains' scan flops: one core period.
  set_max_delay -ignore_clock_latency 941 -through $lockup_outputs
  # The latch and the next flop run on asynchronous clocks in this mode, so no hold check applies.
  set_false_path -hold -through $lockup_outputs
}

# Asynchronous resets. Each enters a two-flop reset synchronizer in every domain that it clears,
# at the tile and inside the partitions. One core period, the fastest clock that samples any of
# them, bounds each raw path, which the minimum assertion lengths of the specification assume.
# That bounds each path, not their spread. The register port relies on every core_clk
# synchronizer of core_rst_n seeing it within one edge of the others, so the spread of their
# sampling points, clock arrival included, must stay below one period less the first stage's
# setup and hold window. make check-reset-spread measures it on the routed tile.
set resets [get_ports {core_rst_n port*_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency 941 -from $resets
# Reset synchronizers sample asynchronously, so no hold check applies.
set_false_path -hold -from $resets
