# sms_port clock trees, functional timing repair against the built trees, and legalization
source flow/sms_port/stage.tcl

read_stage_db $build_dir/place.odb [list $slow_corner $fast_corner]
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use_cells

# The platform's clock wire figure of 51 ohm/um overstates the trees, which run on M5 at 19 ohm/um
set_wire_rc -clock -layer M5

# Clock gates in the tree's own flavour
set clock_tag [vt_tag $clock_vt]
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_$clock_tag]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_ASAP7_75t_R [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# Trees of both clocks
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$clock_tag \
  -buf_list [list BUFx4_ASAP7_75t_$clock_tag BUFx8_ASAP7_75t_$clock_tag BUFx12f_ASAP7_75t_$clock_tag] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 -repair_clock_nets
detailed_placement

# Repair keeps to the data path's RVT cells
set_dont_use [get_lib_cells *_ASAP7_75t_$clock_tag]

# The port budgets count from the mean register arrival once the trees exist, so the SDC is read again
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_stage_timing clock_built $build_dir $slow_corner $fast_corner
report_clock_trees $build_dir/clock_built_trees.txt {core_clk port_clk} $slow_corner $fast_corner

# Setup, then hold at both corners
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 6 -verbose
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_stage_timing clock $build_dir $slow_corner $fast_corner
report_clock_trees $build_dir/clock_trees.txt {core_clk port_clk} $slow_corner $fast_corner
report_hold_share $build_dir/clock_hold.txt
report_design_area

set failures [check_supplies {VDD VSS}]
if {[llength $failures] > 0} {
  write_db $build_dir/clock_failed.odb
  foreach failure $failures {
    utl::warn FLW 301 $failure
  }
  utl::error FLW 302 "the clock stage failed its checks; the database is in $build_dir/clock_failed.odb"
}
write_db $build_dir/clock_func.odb
