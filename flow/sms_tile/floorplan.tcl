# sms_tile floorplan: partitions, banks, queue RAM, pins, rows and keep-outs
source flow/sms_tile/stage.tcl

read_physical_views
read_timing_views SS
read_verilog $build_dir/synth.v
link_design $top
read_constraints constraints/sms_tile_func.sdc

# Die and rows. The partition origins step by a multiple of 0.144 um, the common pitch of M3 and
# M5, so that every copy has its pins on the tile's tracks; the gaps come out 8.016 um. The row
# origins sit on multiples of 0.192 um, the common pitch of M4 and M6, for the same reason. A
# partition flush with the tile edge leaves its port_clk pin, and the west column's scan pins,
# with no way in from the top, so a channel runs round the outside of the partition rows. Rows
# cover the die but for 0.576 um at the north and south edges, where the first row's outer rail
# would lie on the die edge and take no via (PSM-0069 on row 0's taps), and they are cut round
# every macro, so that the channel between the die edge and a partition's link pins holds that
# port's link flops.
set pin_grid 0.144
set row_grid 0.192
set edge_x [expr {$pin_grid * ceil($edge_channel / $pin_grid - 1e-6)}]
set edge_y [expr {$row_grid * ceil($edge_channel / $row_grid - 1e-6)}]
set column_pitch [expr {$pin_grid * ceil(($port_width + $port_gap) / $pin_grid - 1e-6)}]
set tile_width [expr {2 * $edge_x + 3 * $column_pitch + $port_width}]
set north_y [expr {$edge_y + $row_grid * ceil(($port_height + $strip_height) / $row_grid - 1e-6)}]
set tile_height [expr {$north_y + $port_height + $edge_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list 0 [expr {3 * $row_grid}] $tile_width [expr {$tile_height - 3 * $row_grid}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# By the first number in each name (u_port3, g_bank[3].u_ram)
proc by_index {insts} {
  set found {}
  foreach inst $insts {
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      utl::error FLW 810 "no index in the name of [$inst getName]"
    }
    dict set found [scan $index %d] $inst
  }
  return $found
}

# Lower-left corner in um, after the orientation
proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# Partitions
set partitions [by_index [instances_of sms_port]]
if {[dict size $partitions] != 8} {
  utl::error FLW 811 "[dict size $partitions] sms_port instances, 8 expected"
}
# A copy in MX has a horizontal-layer pin at y = origin + height - y_pin, so its origin must sit
# where that lands on the tile's M4 tracks (the scan pins on the partition's west edge). With the
# south row at edge_y the mirrored pins lay 6 nm off the tracks, and the detailed router found no
# access point for them (DRT-0073 on u_port4/scan_en). The origin is therefore raised to the
# next value congruent with 2 x offset - height modulo the pitch. The partition's own M4 tracks
# follow the same pattern as the tile's, which is where its pins were placed.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_offset [lindex [$m4_grid getGridY] 0]
set m4_step [expr {[lindex [$m4_grid getGridY] 1] - $m4_offset}]
set port_height_dbu [[[lindex [dict values $partitions] 0] getMaster] getHeight]
set south_y_dbu [expr {round($edge_y * $dbu)}]
set mirror_residue [expr {((2 * $m4_offset - $port_height_dbu) % $m4_step + $m4_step) % $m4_step}]
incr south_y_dbu [expr {(($mirror_residue - $south_y_dbu) % $m4_step + $m4_step) % $m4_step}]
set south_y [expr {double($south_y_dbu) / $dbu}]
puts "south partition row at y = $south_y um (M4 tracks from [expr {double($m4_offset) / $dbu}] um, pitch [expr {double($m4_step) / $dbu}] um)"
dict for {index inst} $partitions {
  set x [expr {$edge_x + ($index % 4) * $column_pitch}]
  if {$index < 4} {
    place_fixed $inst $x $north_y R0
  } else {
    place_fixed $inst $x $south_y MX
  }
}

# Banks, in one row across the middle of the strip. Each half is a run of eight banks, a channel
# and a bank each, anchored so that banks 4 and 12 start at the west edges of columns 1 and 3;
# then bank b lies under column b/4.
set banks [by_index [instances_of fakeram_256x64]]
if {[dict size $banks] != 16} {
  utl::error FLW 812 "[dict size $banks] fakeram_256x64 instances, 16 expected"
}
set bank_master [[lindex [dict values $banks] 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_pitch [expr {$bank_width + $bank_channel}]
set strip_middle [expr {$tile_height / 2}]
set m4_pitch 0.048
set bank_y [expr {$m4_pitch * round(($strip_middle - $bank_height / 2) / $m4_pitch)}]
dict for {index inst} $banks {
  set anchor [expr {$edge_x + (2 * ($index / 8) + 1) * $column_pitch}]
  place_fixed $inst [expr {$anchor + ($index % 8 - 4) * $bank_pitch}] $bank_y R0
}

# Queue RAM, in the middle of the gap between bank groups 1 and 2
set queue_rams [instances_of fakeregfile_64x64]
if {[llength $queue_rams] != 1} {
  utl::error FLW 813 "[llength $queue_rams] fakeregfile_64x64 instances, 1 expected"
}
set queue_ram [lindex $queue_rams 0]
set ram_master [$queue_ram getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set centre_west [expr {$edge_x + $column_pitch + 3 * $bank_pitch + $bank_width}]
set centre_east [expr {$edge_x + 3 * $column_pitch - 4 * $bank_pitch - $bank_channel}]
place_fixed $queue_ram [expr {($centre_west + $centre_east - $ram_width) / 2}] \
  [expr {$m4_pitch * round(($strip_middle - $ram_height / 2) / $m4_pitch)}] R0

# Link pins. A port whose net leads, through its link flop and at most two one-input cells, to
# one partition pin that faces the die edge across the outer channel, is placed on the die edge
# straight across from that pin.
proc partition_pin_behind {net from depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sms_port"} {
      lappend found $iterm
    }
  }
  if {[llength $found] > 0 || $depth == 0 || [llength [$net getITerms]] > 2} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $from || [[$inst getMaster] isBlock]} continue
    foreach other [$inst getITerms] {
      if {$other eq $iterm || [$other getNet] eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
      if {[[$other getMTerm] getName] eq "CLK"} continue
      lappend found {*}[partition_pin_behind [$other getNet] $inst [expr {$depth - 1}]]
    }
  }
  return $found
}
set die [$block getDieArea]
set reach_x [expr {round(($edge_x + 0.01) * $dbu)}]
# The south row sits up to one M4 pitch above edge_y (above), so its pins reach that far from the edge
set reach_y [expr {round(($south_y + 0.01) * $dbu)}]
set placed {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set found [partition_pin_behind $net NULL 3]
  if {[llength $found] != 1} continue
  set iterm [lindex $found 0]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # The pin's centre goes half its size inside the edge, so that the whole pin lies in the die
  set half_x [expr {[$box dx] / 2.0 / $dbu}]
  set half_y [expr {[$box dy] / 2.0 / $dbu}]
  if {[$box yMax] >= [$die yMax] - $reach_y} {
    set y [expr {double([$die yMax]) / $dbu - $half_y}]
  } elseif {[$box yMin] <= [$die yMin] + $reach_y} {
    set y [expr {double([$die yMin]) / $dbu + $half_y}]
  } elseif {[$box xMin] <= [$die xMin] + $reach_x} {
    set x [expr {double([$die xMin]) / $dbu + $half_x}]
  } elseif {[$box xMax] >= [$die xMax] - $reach_x} {
    set x [expr {double([$die xMax]) / $dbu - $half_x}]
  } else {
    continue
  }
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  place_pin -pin_name [$bterm getName] -layer [[$shape getTechLayer] getName] \
    -location [list $x $y] \
    -pin_size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
  lappend placed [$bterm getName]
}

# Clock pins enter through the gaps between partitions: core_clk and core_rst_n in the middle
# of the north edge, each port clock in the gap nearest its partition's port_clk pin, on the
# partition's own edge
set gap_pins [dict create north,1 {core_clk core_rst_n}]
dict for {index inst} $partitions {
  set box [[$inst findITerm port_clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set gap [expr {max(0, min(2, round(($x - $edge_x) / $column_pitch) - 1))}]
  dict lappend gap_pins [expr {$index < 4 ? "north" : "south"}],$gap port${index}_clk
}
# The first pin of each group is put on an M5 track, and the spacing is a whole number of M5
# pitches, since the detailed router finds no track through a narrower pin off the grid (DRT-0421)
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_offset [expr {double([lindex [$m5_grid getGridX] 0]) / $dbu}]
set m5_pitch [expr {double([lindex [$m5_grid getGridX] 1]) / $dbu - $m5_offset}]
set pin_spacing [expr {20 * $m5_pitch}]
dict for {key names} $gap_pins {
  lassign [split $key ,] edge gap
  set centre [expr {$edge_x + ($gap + 1) * $column_pitch - $port_gap / 2}]
  set y [expr {$edge eq "north" ? $tile_height - 0.1 : 0.1}]
  set x [expr {$centre - ([llength $names] - 1) * $pin_spacing / 2}]
  set x [expr {$m5_offset + $m5_pitch * round(($x - $m5_offset) / $m5_pitch)}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.2}
    lappend placed $name
    set x [expr {$x + $pin_spacing}]
  }
}

# The scan chains of the partitions in the eastern half (2p and 2p+1 for partition p) have their
# scan_in and scan_out on the strip's east edge, the others on its west edge. With every scan pin
# on the west edge, partition 3's second chain end crossed the whole tile to scan_out[7] and
# missed its functional bound by 43.6 ps (run tile_clock_5).
set east_chains {}
dict for {index inst} $partitions {
  set box [$inst getBBox]
  if {[$box xMin] + [$box xMax] > [$die xMin] + [$die xMax]} {
    lappend east_chains [expr {2 * $index}] [expr {2 * $index + 1}]
  }
}
set east_pins {}
foreach kind {scan_in scan_out} {
  foreach chain [lsort -integer $east_chains] {
    lappend east_pins "${kind}\[$chain\]"
  }
}

# Register port and the remaining scan pins along the strip's west edge, north to south
set west_pins {}
foreach pattern {cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*
                 scan_clk scan_mode scan_en scan_in* scan_out*} {
  set names {}
  foreach port [get_ports $pattern] {
    if {[get_name $port] ni $placed && [get_name $port] ni $east_pins} {
      lappend names [get_name $port]
    }
  }
  lappend west_pins {*}[lsort -dictionary $names]
}
place_pin_row [lreverse $west_pins] left M4 [expr {$edge_y + $port_height + 2}] [expr {$north_y - 2}]
lappend placed {*}$west_pins
place_pin_row [lreverse $east_pins] right M4 [expr {$edge_y + $port_height + 2}] [expr {$north_y - 2}]
lappend placed {*}$east_pins

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    utl::error FLW 814 "no place for pin [$bterm getName]"
  }
}

# Rows are cut 1 um around every macro, and each macro carries that halo
set macro_halo 1.0
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}
tapcell -distance 25 -tapcell_master [tap_cell [lindex $vt_list 0]] \
  -endcap_master [tap_cell [lindex $vt_list 0]] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages keep global placement out of the mouths of the bank channels, where the
# crossbar's last stage and the read registers meet the bands
set mouth_depth 4.0
dict for {index inst} $banks {
  set x1 [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set x0 [expr {$x1 - $bank_channel}]
  set top [expr {$bank_y + $bank_height}]
  create_blockage -soft -region [list $x0 $top $x1 [expr {$top + $mouth_depth}]]
  create_blockage -soft -region [list $x0 [expr {$bank_y - $mouth_depth}] $x1 $bank_y]
}

# Scan flops in place of the functional ones, while only macros are placed
set ::scan_report_dir $build_dir
source flow/common/scan_swap.tcl
global_connect

check_macros
write_db $build_dir/floorplan.odb
