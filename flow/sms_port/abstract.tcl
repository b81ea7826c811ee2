# sms_port abstracts: LEF of the placed block and a Liberty timing model for one mode and corner.
# Each model is written in a session of its own, because with several corners loaded the fast
# model takes the slow clock-to-output delays.
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/sms_port/setup.tcl
set_thread_count 4

set mode $::env(ABSTRACT_MODE)
set corner $::env(ABSTRACT_CORNER)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

read_physical_views
read_timing_views $corner
read_db $build_dir/place.odb
set abstract_views 1
read_constraints [set sdc_$mode]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $abstract_dir/${top}_${mode}_$corner.lib
if {$mode eq "func" && $corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$top.lef
}
