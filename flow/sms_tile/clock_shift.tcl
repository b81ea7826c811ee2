# sms_tile hold repair in scan shift, where scan_clk runs every tree through the clock muxes
source flow/sms_tile/stage.tcl

read_stage_db $build_dir/clock_func.odb {SS FF}
set ::clock_tree_built 1
read_constraints constraints/sms_tile_shift.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_[vt_tag $clock_vt]]

estimate_parasitics -placement
report_stage_timing clock_shift_built $build_dir SS FF

repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing clock_shift $build_dir SS FF
report_hold_share $build_dir/clock_shift_hold.txt
write_db $build_dir/clock.odb
