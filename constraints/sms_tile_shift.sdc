# sms_tile, scan shift mode (ps, fF)

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Scan mode on: the tile's clock muxes hand the core tree, every port clock and cfg_clk to
# scan_clk, and the reset synchronizers hold their outputs released.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable on: every scan flop takes its SI pin and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# Scan ports
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional outputs. Every register behind them shifts on scan_clk now, and the tester samples
# them on that clock with the scan ports' budget.
set functional_outputs [get_ports {port*_tx_* cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
# Functional inputs. With scan_en at 1 every scan flop takes its scan input, so no value of a
# functional input is stored in shift: the tester need not drive them on scan_clk, and they are
# timed as asynchronous inputs, with a bound of the scan period less the scan ports' 4.0 ns and no
# hold check. Clocked with a hold check, they took most of the top's hold buffers in shift (about
# 4,500 on the link inputs alone, run tile_clock_6). The shift simulation of the tile netlist
# (make scan-shift-tile) gives every functional input a new random value each cycle and checks
# every chain bit by bit.
set functional_inputs [get_ports {port*_rx_* cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_max_delay -ignore_clock_latency 6000 -from $functional_inputs
set_false_path -hold -from $functional_inputs

# Asynchronous resets. The synchronizers' outputs are forced released in scan mode, but their
# first stages still sample the raw resets on scan_clk. One core period bounds them as in the
# functional mode.
set resets [get_ports {core_rst_n port*_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency 941 -from $resets
# Reset synchronizers sample asynchronously, so no hold check applies.
set_false_path -hold -from $resets
