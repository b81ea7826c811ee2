# sms_port hold repair in scan shift between the two clock trees, with either clock pin late
source flow/sms_port/stage.tcl

read_stage_db $build_dir/clock_func.odb [list $slow_corner $fast_corner]
set ::clock_tree_built 1
read_constraints $sdc_shift
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_[vt_tag $clock_vt]]
estimate_parasitics -placement

# Ports out of this repair
# The port budgets count from one register's clock, which a source latency moves too, so the
# ports are left to the plain repair of the next session. This OpenROAD cannot take these
# exceptions back (unset_path_exceptions stops on is_clock_pin, which it lacks), hence the session
# of their own. unset_clock_latency stops likewise, so the latency is set back to 0.
set_false_path -hold -from [all_inputs -no_clocks]
set_false_path -hold -to [all_outputs]

# Either pin late
# The tile's scan clock reaches core_clk and port_clk through different muxes and trees, and
# flat timing read the core pins up to about 90 ps late at FF (run port_skew_1). A source latency
# on one pin moves both ends of a path inside one tree alike, so only paths between the trees
# gain buffers here.
set pin_skew 100
foreach late_pin {core_clk port_clk} {
  set_clock_latency -source $pin_skew [get_ports $late_pin]
  report_stage_timing clock_skew_${late_pin}_late $build_dir $slow_corner $fast_corner
  repair_timing -hold -hold_margin 6 -verbose
  set_clock_latency -source 0 [get_ports $late_pin]
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
foreach late_pin {core_clk port_clk} {
  set_clock_latency -source $pin_skew [get_ports $late_pin]
  report_stage_timing clock_skew_${late_pin}_repaired $build_dir $slow_corner $fast_corner
  set_clock_latency -source 0 [get_ports $late_pin]
}
report_hold_share $build_dir/clock_skew_hold.txt
write_db $build_dir/clock_skew.odb
