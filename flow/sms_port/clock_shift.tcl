# sms_port hold repair in scan shift, where scan_clk runs both trees. The functional SDC leaves the
# crossings without hold checks, and in shift the core tree's later arrival breaks hold from the
# port-side Gray pointers into their synchronizers.
source flow/sms_port/stage.tcl

read_stage_db $build_dir/clock_skew.odb [list $slow_corner $fast_corner]
set ::clock_tree_built 1
read_constraints $sdc_shift
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_[vt_tag $clock_vt]]

estimate_parasitics -placement
report_stage_timing clock_shift_built $build_dir $slow_corner $fast_corner

repair_timing -hold -hold_margin 6 -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing clock_shift $build_dir $slow_corner $fast_corner
report_hold_share $build_dir/clock_shift_hold.txt
write_db $build_dir/clock.odb
