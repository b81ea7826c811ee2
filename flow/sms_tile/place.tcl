# sms_tile placement of the top's own logic, with partitions and SRAMs fixed
source flow/sms_tile/stage.tcl
read_physical_views
read_timing_views SS
read_db $build_dir/pdn.odb
read_constraints constraints/sms_tile_func.sdc
source $platform_dir/setRC.tcl
set_dont_use_cells

check_constraints
check_macros

global_placement -density $place_density -timing_driven

# The top's two chains follow the placement. The timing-driven placer may have put a buffer
# between a flop's QN and its held SI, so each SI goes back onto its own QN net first, as the
# swap left it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SI]
    set output_net [[$inst findITerm QN] getNet]
    if {[$scan_input getNet] ne $output_net} {
      $scan_input disconnect
      $scan_input connect $output_net
    }
  }
}
set ::scan_report_dir $build_dir
source flow/common/scan_stitch.tcl
global_connect

# Long wires and the read register's fan-out to eight partitions need buffers before timing
# means anything. scan_en is let free for the repair, since its case analysis would leave its
# 3,700 loads on one unbuffered net.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Setup repair on the long partition-to-partition and pin-to-pin wires, such as the register
# bus from the west end to the east partitions. Hold waits for the clock trees.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_macros
require_supplies
write_db $build_dir/place.odb
