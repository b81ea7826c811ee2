# sms_port fill, the final database, DEF, netlist and SPEF, and timing on extracted parasitics
source flow/sms_port/stage.tcl

read_stage_db $build_dir/routed.odb [list $slow_corner $fast_corner]
set ::clock_tree_built 1
read_constraints $sdc_func

# Fill every row. The SLVT clock cells need fillers of their own implant.
set fillers {}
foreach vt [list [lindex $vt_list 0] $clock_vt] {
  lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose

set failures [check_supplies {VDD VSS}]
if {[llength $failures] > 0} {
  write_db $build_dir/final_failed.odb
  foreach failure $failures {
    utl::warn FLW 601 $failure
  }
  utl::error FLW 602 "the filled block failed its checks; the database is in $build_dir/final_failed.odb"
}

# Views. They are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Timing on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $build_dir/final.spef
write_spef $build_dir/final.spef
if {![file exists $build_dir/final.spef]} {
  utl::error FLW 603 "extraction gave no parasitics, so no SPEF was written"
}

# The timer takes the extracted parasitics only from the SPEF, one reading for each corner
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage_timing route $build_dir $slow_corner $fast_corner
report_clock_trees $build_dir/route_trees.txt {core_clk port_clk} $slow_corner $fast_corner
report_hold_share $build_dir/route_hold.txt
report_design_area
