# sms_port functional mode (ps, fF)
source /opt/signoff/sdc.tcl

set core_period 941
set port_period 1204.5

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name port_clk -period $port_period [get_ports port_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 36 [get_clocks port_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk port_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan is off: the scan flops take D and every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_mode]
# Held low with scan_mode, since a shifting flop or an open clock gate is no functional state
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads. write_timing_model counts a clock port's driving cell into every arc, so the
# abstracts are written with abstract_views set and no driving cell on the clocks.
set clock_ports [get_ports {core_clk port_clk}]
set data_inputs [all_inputs -no_clocks]
if {![info exists abstract_views] || !$abstract_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# Write bus, read bus and configuration bus on core_clk: the top keeps 60% of the period for its
# wires and crossbar, and every pin has its flop next to it inside
set core_outside [at_mean_arrival core_clk]
set core_budget [expr {0.6 * $core_period}]
set core_inputs [get_ports {wr_gnt rd_valid rd_data[*] cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set core_outputs [get_ports {wr_req wr_dest[*] wr_data[*] rd_credit cfg_rdata[*]}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Scan data ports carry nothing while scan_en is low. They keep the bus budget so that every port
# of the block is timed in this mode too.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max $core_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $core_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# Link on port_clk: the tile's 783 ps less 60 ps for its wire to the die edge
set port_outside [at_mean_arrival port_clk]
set link_budget [expr {783 - 60}]
set link_inputs [get_ports {rx_data[*] rx_valid rx_last}]
set link_outputs [get_ports {tx_data[*] tx_valid tx_last}]
set_input_delay {*}$port_outside -max $link_budget $link_inputs
set_input_delay {*}$port_outside -min 0 $link_inputs
set_output_delay {*}$port_outside -max $link_budget $link_outputs
set_output_delay {*}$port_outside -min 0 $link_outputs

# Clock-domain crossings: Gray pointers into two-flop synchronizers, and FIFO words that the
# synchronized pointer qualifies. Each path is bounded by the core period, the smaller of the two,
# so that the bits of one pointer arrive within one cycle of the faster clock and a word settles
# before the pointer that announces it has passed the two synchronizer flops.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
# Same bound for the ingress direction
set_max_delay $core_period -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no edge pair gives a hold check across them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]
# Hold across the ingress direction, likewise
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]

# Asynchronous resets go only to reset synchronizers, which take them at any time. The bound
# keeps their wires short enough to reach the first stage within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n}]
# No hold check either, since the raw reset has no clock
set_false_path -hold -from [get_ports {core_rst_n port_rst_n}]

