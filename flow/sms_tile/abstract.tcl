# sms_tile hand-off views: the routed tile's abstract LEF and a Liberty timing model for one mode
# and corner. Each model is written in a session of its own, because with several corners loaded
# the fast model takes the slow clock-to-output delays.
source flow/sms_tile/stage.tcl

set mode $::env(ABSTRACT_MODE)
set corner $::env(ABSTRACT_CORNER)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# The partition's model of the same mode
dict set ::extra_libs $corner [concat [list $port_abstract/sms_port_${mode}_$corner.lib] $sram_libs]
read_stage_db $build_dir/final.odb $corner
set abstract_views 1
set ::clock_tree_built 1
read_constraints constraints/sms_tile_$mode.sdc
read_spef $build_dir/final.spef

write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $abstract_dir/${top}_${mode}_$corner.lib
if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$top.lef
}
