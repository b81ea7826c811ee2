# sms_port scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

set scan_period 10000

# Clock. The tile's clock muxes put scan_clk on both clock pins, so one clock drives every flop
# and the lockup latches make the changes between the two trees safe.
create_clock -name scan_clk -period $scan_period [get_ports {core_clk port_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Reset synchronizers are bypassed, so the chains shift through a reset of any domain
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes SI, and every clock gate is open through its test enable
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set clock_ports [get_ports {core_clk port_clk}]
set data_inputs [all_inputs -no_clocks]
if {![info exists abstract_views] || !$abstract_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# Scan ports at the tile's 4.0 ns
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# Every other data port keeps the 60% share of the period outside that it has in func, now of
# scan_clk, since the tile's flops and the link registers shift on scan_clk too
set shift_budget [expr {0.6 * $scan_period}]
set other_inputs [get_ports {wr_gnt rd_valid rd_data[*] cfg_sel cfg_write cfg_addr[*] cfg_wdata[*] rx_data[*] rx_valid rx_last}]
set other_outputs [get_ports {wr_req wr_dest[*] wr_data[*] rd_credit cfg_rdata[*] tx_data[*] tx_valid tx_last}]
set_input_delay {*}$scan_outside -max $shift_budget $other_inputs
set_input_delay {*}$scan_outside -min 0 $other_inputs
set_output_delay {*}$scan_outside -max $shift_budget $other_outputs
set_output_delay {*}$scan_outside -min 0 $other_outputs

# Asynchronous resets reach only the reset synchronizers, whose outputs scan_mode holds released.
# The bound is one scan period.
set_max_delay $scan_period -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n}]
# No hold check, since the raw reset has no clock
set_false_path -hold -from [get_ports {core_rst_n port_rst_n}]
