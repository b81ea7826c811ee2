# sms_port floorplan: outline, rows, taps, grid, pins and the scan flop swap
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/sms_port/setup.tcl
set_thread_count 4

read_physical_views
read_timing_views $slow_corner
read_verilog $build_dir/synth.v
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]

# Outline from the cell area that the scan swap will leave. Synchronizer flops stay plain and are
# counted as swapped too, which costs a few um2.
set scan_swap flow/common/scan_swap.tcl
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[file exists $scan_swap] && [regexp {^DFFHQNx\d_ASAP7_75t_(R|L|SL)$} [$master getName] match vt]} {
    set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_object [$lib findSite $site]
  }
}
set site_width [ord::dbu_to_microns [$site_object getWidth]]
set row_height [ord::dbu_to_microns [$site_object getHeight]]
# Width twice the height, both on the site grid
set core_area [expr {$cell_area / $utilization}]
set rows [expr {int(round(sqrt($core_area / $aspect_ratio) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
utl::info FLW 101 "cell area [format %.1f $cell_area] um2: core [format %.3f $core_width] x\
  [format %.3f $core_height] um in $rows rows, die $die_width x [format %.3f $die_height] um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Taps and end caps
set ::env(TAP_CELL_NAME) [tap_cell [lindex $vt_list 0]]
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform_dir/openRoad/tapcell.tcl

source flow/sms_port/pdn.tcl

# Pins by bus and bank. The inner (south) edge is cut into sixteen slices, one for each bank, and
# bank b's wr_data and rd_data bits (64b to 64b+63) alternate on M3 and M5 within slice b. The
# configuration bus and the core-side control pins sit on either side of the clock pins in the
# middle of the edge, which is where the tile's arbiter and register bus are nearest on average.
proc port_name {name bit} {
  return "$name\[$bit\]"
}

proc bus_names {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names [port_name $name $bit]
  }
  return $names
}

proc bus_width {name} {
  return [llength [get_ports -quiet "$name\[*\]"]]
}

proc place_alternating {names edge low high} {
  set even {}
  set odd {}
  foreach {first second} $names {
    lappend even $first
    if {$second ne ""} {
      lappend odd $second
    }
  }
  place_pin_row $even $edge M3 $low $high
  place_pin_row $odd $edge M5 $low $high
}

set banks 16
set bank_bits [expr {[bus_width wr_data] / $banks}]
set slice_width [expr {$die_width / $banks}]

set control_west [concat cfg_sel cfg_write [bus_names cfg_addr [bus_width cfg_addr]] \
  [bus_names cfg_wdata [bus_width cfg_wdata]]]
set control_east [concat [bus_names cfg_rdata [bus_width cfg_rdata]] core_rst_n wr_req \
  [bus_names wr_dest [bus_width wr_dest]] wr_gnt rd_valid rd_credit]

set clock_gap 0.5
for {set bank 0} {$bank < $banks} {incr bank} {
  set names {}
  for {set bit [expr {$bank * $bank_bits}]} {$bit < ($bank + 1) * $bank_bits} {incr bit} {
    lappend names [port_name wr_data $bit] [port_name rd_data $bit]
  }
  set low [expr {$bank * $slice_width}]
  set high [expr {($bank + 1) * $slice_width}]
  if {$bank == $banks / 2 - 1} {
    set names [concat $names $control_west]
    set high [expr {$high - $clock_gap}]
  } elseif {$bank == $banks / 2} {
    set names [concat $control_east $names]
    set low [expr {$low + $clock_gap}]
  }
  place_alternating $names bottom $low $high
}
# Both clocks enter side by side in that gap, since the tile's clock muxes sit in the strip
place_pin_row port_clk bottom M5 [expr {$die_width / 2 - $clock_gap}] [expr {$die_width / 2}]
place_pin_row core_clk bottom M5 [expr {$die_width / 2}] [expr {$die_width / 2 + $clock_gap}]

# Link pins on the outer (north) edge, receive to the west and transmit to the east
set link [concat [bus_names rx_data [bus_width rx_data]] rx_valid rx_last port_rst_n \
  tx_valid tx_last [bus_names tx_data [bus_width tx_data]]]
place_alternating $link top 0 $die_width

# Scan on the west edge, where the tile's register and scan ports enter
set scan [concat scan_en scan_mode [bus_names scan_in [bus_width scan_in]] \
  [bus_names scan_out [bus_width scan_out]]]
place_pin_row $scan left M4 [expr {$die_height / 2 - 2}] [expr {$die_height / 2 + 2}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 102 "pins without a place: $unplaced"
}

# Scan flops in place of the functional ones, while nothing is placed yet
if {[file exists $scan_swap]} {
  set ::scan_report_dir $build_dir
  source $scan_swap
  global_connect
} else {
  utl::warn FLW 103 "$scan_swap is missing: the partition keeps its functional flops"
}

report_design_area
write_db $build_dir/floorplan.odb
