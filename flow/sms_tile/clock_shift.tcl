# sms_tile hold repair in scan shift, where scan_clk runs every tree through the clock muxes
source flow/sms_tile/stage.tcl
source flow/sms_tile/trees.tcl

read_stage_db $build_dir/clock_func.odb {SS FF}
set ::clock_tree_built 1
read_constraints constraints/sms_tile_shift.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_[vt_tag $clock_vt]]

# Scan clock distribution. One AND gate passes scan_clk to the ten clock muxes across the strip,
# and over that one net the core mux took 386 ps at FF and port 4's 93 ps (run tile_clock_4), so
# every tree but the core's came too early. Each mux gets a buffer of its own beside the gate, and
# a chain of delay buffers ahead of it brings every mux's output to the latest one at SS.
set clock_tag [vt_tag $clock_vt]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_tag]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_tag]
set clock_ports {core_clk cfg_clk port0_clk port1_clk port2_clk port3_clk port4_clk port5_clk port6_clk port7_clk}
set muxes {}
foreach port $clock_ports {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 870 "$port drives [llength $loads] pins, not one clock mux"
  }
  lappend muxes [[lindex $loads 0] getInst]
}
set gate_net [[[lindex $muxes 0] findITerm B] getNet]
set gate [[$gate_net getFirstOutput] getInst]
lassign [$gate getLocation] gate_x gate_y
proc place_clock_cell {master name input output} {
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $::gate_x $::gate_y
  $inst setPlacementStatus PLACED
  return $inst
}
set scan_buffers {}
foreach port $clock_ports mux $muxes {
  set input [$mux findITerm B]
  if {[$input getNet] ne $gate_net} {
    utl::error FLW 871 "the clock mux of $port takes scan_clk from another net than the gate's"
  }
  set net [odb::dbNet_create $block scan_clock_$port]
  $net setSigType CLOCK
  set buffer [place_clock_cell $scan_master clkbuf_scan_$port $gate_net $net]
  # Repeaters at most 80 um apart on the way to the mux. Over one long wire the far muxes had
  # wire delay, which the fast corner does not shorten as it shortens the delay buffers, so
  # port 3's link flops, balanced at SS, came 268 ps late at FF (run tile_place_5).
  lassign [$mux getLocation] mux_x mux_y
  set distance [expr {(abs($mux_x - $gate_x) + abs($mux_y - $gate_y)) / double($dbu)}]
  set repeaters [expr {int($distance / 80.0)}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set next [odb::dbNet_create $block scan_clock_${port}_$index]
    $next setSigType CLOCK
    set repeater [place_clock_cell $scan_master clkbuf_scan_${port}_$index $net $next]
    $repeater setLocation [expr {round($gate_x + $fraction * ($mux_x - $gate_x))}] \
      [expr {round($gate_y + $fraction * ($mux_y - $gate_y))}]
    set net $next
  }
  $input disconnect
  $input connect $net
  lappend scan_buffers $buffer
}
proc scan_delay_chain {port buffer count} {
  set input [$buffer findITerm A]
  set net [$input getNet]
  for {set index 0} {$index < $count} {incr index} {
    dict incr ::scan_delay_count $port
    set name clkdelay_scan_${port}_[dict get $::scan_delay_count $port]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    place_clock_cell $::delay_master $name $net $output
    set net $output
  }
  $input disconnect
  $input connect $net
}
proc mux_arrival {mux} {
  set figures [arrival_figures [get_pins [$mux getName]/Y] scan_clk SS FF]
  if {![regexp {SS_latest_ps (\S+)} $figures -> late]} {
    utl::error FLW 872 "no scan_clk arrival at [$mux getName]/Y"
  }
  return $late
}
set scan_delay_count [dict create]
estimate_parasitics -placement
worst_slack -max
set arrivals {}
foreach mux $muxes {
  lappend arrivals [mux_arrival $mux]
}
set target [tcl::mathfunc::max {*}$arrivals]
# Four buffers on the earliest mux give the delay of one in place
set earliest [lsearch -real $arrivals [tcl::mathfunc::min {*}$arrivals]]
scan_delay_chain [lindex $clock_ports $earliest] [lindex $scan_buffers $earliest] 4
estimate_parasitics -placement
worst_slack -max
set step [expr {([mux_arrival [lindex $muxes $earliest]] - [lindex $arrivals $earliest]) / 4.0}]
if {$step <= 0} {
  utl::error FLW 873 "a delay buffer added no delay"
}
utl::info FLW 874 [format "latest clock mux output at %.1f ps at SS in shift; one delay buffer %.1f ps" $target $step]
foreach port $clock_ports mux $muxes buffer $scan_buffers {
  set arrival [mux_arrival $mux]
  set count [expr {max(0, round(($target - $arrival) / $step))}]
  if {$count > 0} {
    scan_delay_chain $port $buffer $count
  }
  utl::info FLW 875 [format "%s mux output at %.1f ps at SS, %d delay buffers more" $port $arrival $count]
}
estimate_parasitics -placement
worst_slack -max
foreach port $clock_ports mux $muxes {
  utl::info FLW 876 [format "%s mux output at %.1f ps at SS after the chains" $port [mux_arrival $mux]]
}
detailed_placement

estimate_parasitics -placement
report_stage_timing clock_shift_built $build_dir SS FF

hold_repair -hold_margin 10 -max_buffer_percent 10 -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing clock_shift $build_dir SS FF
report_hold_share $build_dir/clock_shift_hold.txt
write_db $build_dir/clock.odb
