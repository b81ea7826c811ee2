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

# scan_clk is a clock in shift only, so the functional SDC leaves it and its gate's net to the ten
# clock muxes as data. The clock stage builds that distribution, and the timing-driven placer's
# repair had put a BUFx16f on the gate's net, so both nets stay untouched until placement ends.
set core_mux [[lindex [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] 0] getInst]
set scan_clock_nets [get_nets [list scan_clk [[[$core_mux findITerm B] getNet] getName]]]
set_dont_touch $scan_clock_nets

global_placement -density $place_density -timing_driven -routability_driven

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

# A buffer at every input port, then buffers on long wires and on the read register's fan-out to
# eight partitions, before timing means anything. Without buffer_ports, 13 inputs met logic or a
# partition pin directly (cfg_wdata[0] and the eight port resets among them), which sign-off's
# electrical check fails (run tile_route_4). The scan ports are let free for both steps, since
# buffer_ports skips a port under case analysis and the case analysis on scan_en would leave its
# 3,700 loads on one unbuffered net.
set scan_controls [get_ports {scan_en scan_mode scan_in*}]
unset_case_analysis $scan_controls
buffer_ports -inputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 $scan_controls
detailed_placement

# Setup repair on the long partition-to-partition and pin-to-pin wires, such as the register
# bus from the west end to the east partitions. Hold waits for the clock trees.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
unset_dont_touch $scan_clock_nets

global_connect
check_macros
require_supplies
write_db $build_dir/place.odb
