# sms_port placement: global placement, scan stitch, design repair, legalization and reports
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/sms_port/setup.tcl
set_thread_count 4

read_physical_views
read_timing_views [list $slow_corner $fast_corner]
read_db $build_dir/floorplan.odb
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use_cells

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Chains follow the placement, so they are stitched here and legalized with everything else
set scan_stitch flow/common/scan_stitch.tcl
if {[file exists $scan_stitch]} {
  # The timing-driven placer rebuffers flop outputs and can leave a held SI pin on a buffered
  # branch of its own QN. Each SI goes back onto its QN net, as the swap left it, so that the
  # stitch finds every flop unstitched.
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
  source $scan_stitch
  global_connect
} else {
  utl::warn FLW 201 "$scan_stitch is missing: the chains stay open"
}

# Input buffers, then slew, capacitance and fanout, then legal rows. Case analysis hides scan_en
# and scan_mode from buffer_ports and repair_design, which left scan_en's 9,161 loads on one
# unbuffered net (300 ns of slew at sign-off), so both are freed for these two steps.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
check_placement -verbose
global_connect

# Reports at the slow corner, hold at the fast one as information
estimate_parasitics -placement
report_stage_timing place $build_dir $slow_corner $fast_corner
report_design_area
set failures {}
set unconstrained [unconstrained_endpoints $build_dir/place_unconstrained.txt]
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, the first: [lindex $unconstrained 0]"
}
set failures [concat $failures [check_supplies {VDD VSS}]]

if {[llength $failures] > 0} {
  write_db $build_dir/place_failed.odb
  foreach failure $failures {
    utl::warn FLW 202 $failure
  }
  utl::error FLW 203 "placement failed its checks; the database is in $build_dir/place_failed.odb"
}
write_db $build_dir/place.odb
