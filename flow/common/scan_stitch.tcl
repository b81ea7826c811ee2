# Scan chain stitch, sourced after global placement

namespace eval scan_stitch {
  variable script_dir [file dirname [file normalize [info script]]]
}

proc scan_stitch::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_stitch::input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Clock ports within a few gates of a clock root, to name a scan clock mux by what it selects
proc scan_stitch::clock_ports_behind {inst depth} {
  set ports {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set port [scan_stitch::input_port [$iterm getNet]]
    if {$port ne "NULL"} {
      if {[string match *clk [$port getName]]} {
        lappend ports [$port getName]
      }
    } elseif {$depth > 0} {
      set source [scan_stitch::driver [$iterm getNet]]
      if {$source ne "NULL"} {
        lappend ports {*}[scan_stitch::clock_ports_behind [$source getInst] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $ports]
}

# Clock root of a register: the port or the net where its tree starts, through buffers,
# inverters and clock gates. At the tile that is the output of a scan clock mux.
proc scan_stitch::clock_domain {net} {
  set inverted 0
  while {1} {
    set port [scan_stitch::input_port $net]
    if {$port ne "NULL"} {
      set root [$port getName]
      break
    }
    set iterm [scan_stitch::driver $net]
    if {$iterm eq "NULL"} {
      set root "undriven [$net getName]"
      break
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master_name]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set ports [scan_stitch::clock_ports_behind $inst 3]
      set root [$net getName]
      if {[llength $ports] > 0} {
        set root "[join $ports /] at [$net getName]"
      }
      break
    }
    if {$net eq "NULL"} {
      set root "undriven input of [$inst getName]"
      break
    }
  }
  if {$inverted} {
    append root " inverted"
  }
  return $root
}

# Bus bits may carry escaped brackets in the database
proc scan_stitch::find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {\[ \\[ \] \\]} $name]]
  }
  return $bterm
}

proc scan_stitch::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_stitch::port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over one set of flops in bands along the longer side of their bounding box. The
# walk starts at the corner nearest the entry point, so that consecutive segments join up.
proc scan_stitch::serpentine {flops entry} {
  if {[llength $flops] == 0} {
    return {}
  }
  set points {}
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach flop $flops {
    lassign [scan_stitch::center $flop] x y
    lappend points [list $flop $x $y]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  lassign $entry entry_x entry_y

  # Bands run along the longer side
  set along 1
  set across 2
  set across_low $y_min
  set across_high $y_max
  set along_low $x_min
  set along_high $x_max
  set entry_along $entry_x
  set entry_across $entry_y
  if {$y_max - $y_min > $x_max - $x_min} {
    set along 2
    set across 1
    set across_low $x_min
    set across_high $x_max
    set along_low $y_min
    set along_high $y_max
    set entry_along $entry_y
    set entry_across $entry_x
  }

  # Band pitch near sqrt(3 A / n), which keeps the walk short for evenly spread flops
  set length [expr {max($along_high - $along_low, 1.0)}]
  set width [expr {max($across_high - $across_low, 1.0)}]
  set pitch [expr {sqrt(3.0 * $length * $width / [llength $flops])}]
  set bands [expr {max(1, int(ceil($width / $pitch)))}]
  set pitch [expr {$width / $bands}]

  set from_low [expr {abs($entry_across - $across_low) <= abs($entry_across - $across_high)}]
  set forward [expr {abs($entry_along - $along_low) <= abs($entry_along - $along_high)}]

  set band_lists {}
  for {set band 0} {$band < $bands} {incr band} {
    dict set band_lists $band {}
  }
  foreach point $points {
    set offset [expr {[lindex $point $across] - $across_low}]
    set band [expr {min($bands - 1, int($offset / $pitch))}]
    if {!$from_low} {
      set band [expr {$bands - 1 - $band}]
    }
    dict lappend band_lists $band $point
  }

  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set members [lsort -real -index $along [dict get $band_lists $band]]
    if {!$forward} {
      set members [lreverse $members]
    }
    foreach point $members {
      lappend order [lindex $point 0]
    }
    if {[llength $members] > 0} {
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# The net that a chain's first cell reads: the port net, or the output of its input buffer
proc scan_stitch::chain_input_net {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
    return $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Connect a chain's last output to its scan_out port. The RTL ties the port low, so the tie
# is cut off here, through any output buffer, and removed once it drives nothing.
proc scan_stitch::connect_output {block port net} {
  set load $port
  set tie_net [$port getNet]
  while {$tie_net ne "NULL"} {
    set driver [scan_stitch::driver $tie_net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^BUF} $master_name]} {
      set load [$inst findITerm A]
      set tie_net [$load getNet]
    } elseif {[regexp {^TIE(LO|HI)} $master_name]} {
      break
    } else {
      utl::error FLW 711 "scan stitch: [$port getName] is already driven by [$inst getName]"
    }
  }
  if {$tie_net ne "NULL"} {
    $load disconnect
    set driver [scan_stitch::driver $tie_net]
    if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
      if {$driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  if {$load eq $port} {
    $port connect $net
  } else {
    $load connect $net
  }
}

# Runs in a procedure so that nothing here overwrites the flow's own variables
proc scan_stitch::run {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set repo_root [file normalize [file join $::scan_stitch::script_dir .. ..]]

  # Chains: the scan_in bits that the RTL leaves unread, each with its scan_out
  set chain_ids {}
  if {[info exists ::scan_chain_ids]} {
    set chain_ids $::scan_chain_ids
  } else {
    foreach bterm [$block getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [string map {\\ {}} [$bterm getName]] match index]} {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
          lappend chain_ids $index
        }
      }
    }
    set chain_ids [lsort -integer $chain_ids]
  }
  if {[llength $chain_ids] == 0} {
    utl::error FLW 712 "scan stitch: no unread scan_in bit to start a chain"
  }
  set chain_in {}
  set chain_out {}
  foreach chain $chain_ids {
    foreach kind {in out} {
      set bterm [scan_stitch::find_port $block scan_${kind}\[$chain\]]
      if {$bterm eq "NULL"} {
        utl::error FLW 713 "scan stitch: port scan_${kind}\[$chain\] is missing"
      }
      dict set chain_$kind $chain $bterm
    }
  }

  # Scan flops by clock domain
  set domains {}
  set flop_count 0
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      utl::error FLW 714 "scan stitch: [$inst getName] is not placed"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      utl::error FLW 715 "scan stitch: [$inst getName] has no clock"
    }
    set si_net [[$inst findITerm SI] getNet]
    set qn_net [[$inst findITerm QN] getNet]
    if {$si_net ne $qn_net} {
      utl::error FLW 716 "scan stitch: [$inst getName] is already stitched"
    }
    dict lappend domains [scan_stitch::clock_domain $clock_net] $inst
    incr flop_count
  }
  if {$flop_count == 0} {
    utl::error FLW 717 "scan stitch: no scan flop in [$block getName]"
  }
  foreach domain [dict keys $domains] {
    if {[string match "undriven*" $domain]} {
      utl::error FLW 718 "scan stitch: [llength [dict get $domains $domain]] scan flops on $domain"
    }
  }

  # Chains in the order of their scan_in pins from west to east take the flops of each domain
  # in slices from west to east. Each domain's count is shared so that chains stay within one
  # flop of each other.
  set chain_count [llength $chain_ids]
  set chain_x {}
  foreach chain $chain_ids {
    lappend chain_x [list $chain [lindex [scan_stitch::port_center [dict get $chain_in $chain]] 0]]
  }
  set chains_west_to_east {}
  foreach pair [lsort -integer -index 1 $chain_x] {
    lappend chains_west_to_east [lindex $pair 0]
  }
  set totals {}
  foreach chain $chain_ids {
    dict set totals $chain 0
  }
  set slices {}
  foreach domain [lsort [dict keys $domains]] {
    set flops {}
    foreach inst [dict get $domains $domain] {
      lappend flops [list $inst [lindex [scan_stitch::center $inst] 0]]
    }
    set flops [lsort -integer -index 1 $flops]
    set share [expr {[llength $flops] / $chain_count}]
    set extra [expr {[llength $flops] % $chain_count}]
    set by_total {}
    foreach chain $chain_ids {
      lappend by_total [list $chain [dict get $totals $chain]]
    }
    set sizes {}
    set rank 0
    foreach pair [lsort -integer -index 1 $by_total] {
      dict set sizes [lindex $pair 0] [expr {$share + ($rank < $extra ? 1 : 0)}]
      incr rank
    }
    set start 0
    foreach chain $chains_west_to_east {
      set size [dict get $sizes $chain]
      set slice {}
      foreach pair [lrange $flops $start [expr {$start + $size - 1}]] {
        lappend slice [lindex $pair 0]
      }
      dict set slices $chain $domain $slice
      dict incr totals $chain $size
      incr start $size
    }
  }

  # Order the domains of each chain from its scan_in pin, nearest slice first
  set order {}
  foreach chain $chain_ids {
    set point [scan_stitch::port_center [dict get $chain_in $chain]]
    set remaining [dict get $slices $chain]
    set elements {}
    while {[dict size $remaining] > 0} {
      set best ""
      set best_distance 1e18
      dict for {domain slice} $remaining {
        if {[llength $slice] == 0} {
          continue
        }
        set x_sum 0.0
        set y_sum 0.0
        foreach inst $slice {
          lassign [scan_stitch::center $inst] x y
          set x_sum [expr {$x_sum + $x}]
          set y_sum [expr {$y_sum + $y}]
        }
        set distance [expr {abs($x_sum / [llength $slice] - [lindex $point 0]) \
          + abs($y_sum / [llength $slice] - [lindex $point 1])}]
        if {$distance < $best_distance} {
          set best $domain
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        break
      }
      foreach inst [scan_stitch::serpentine [dict get $remaining $best] $point] {
        lappend elements [list $inst $best]
      }
      set point [scan_stitch::center [lindex $elements end 0]]
      dict unset remaining $best
    }
    dict set order $chain $elements
  }

  # Stitch, with a lockup latch wherever the clock domain changes. The latch is transparent
  # while the launching clock is low, so the next domain sees the new bit half a cycle late and
  # the skew between the two trees eats into that half cycle instead of into hold.
  set report {}
  set latch_count 0
  dict for {chain elements} $order {
    set previous_net [scan_stitch::chain_input_net $block [dict get $chain_in $chain]]
    set previous_domain ""
    set previous_inst ""
    set position 0
    set lines {}
    set changes {}
    foreach element $elements {
      lassign $element inst domain
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        regexp {_ASAP7_75t_(R|L|SL)$} [[$previous_inst getMaster] getName] match vt
        set name scan_lockup_${chain}_[llength $changes]
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] $name]
        $latch setOrient [$previous_inst getOrient]
        $latch setLocation [[$previous_inst getBBox] xMin] [[$previous_inst getBBox] yMin]
        $latch setPlacementStatus PLACED
        foreach pin {VDD VSS} {
          set supply [[$previous_inst findITerm $pin] getNet]
          if {$supply ne "NULL"} {
            [$latch findITerm $pin] connect $supply
          }
        }
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $previous_net
        set previous_net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $previous_net
        lappend lines [list $chain $position lockup $name $previous_domain]
        lappend changes [list $position $previous_domain $domain $name]
        incr position
        incr latch_count
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      set previous_domain $domain
      set previous_inst $inst
      lappend lines [list $chain $position flop [$inst getName] $domain]
      incr position
    }
    scan_stitch::connect_output $block [dict get $chain_out $chain] $previous_net
    dict set report $chain [list [llength $elements] $changes $lines]
  }

  # Chain report for the check and the shift simulation
  set report_dir $repo_root/build/[$block getName]
  if {[info exists ::build_dir]} {
    set report_dir $::build_dir
  }
  file mkdir $report_dir
  set stream [open $report_dir/scan_chains.txt w]
  puts $stream "# Scan chains of [$block getName], written by flow/common/scan_stitch.tcl"
  puts $stream "# Every flop is an SDFH, whose QN inverts the bit it shifts. Lockup latches do not invert."
  puts $stream "design [$block getName]"
  dict for {chain entry} $report {
    lassign $entry flops changes lines
    puts $stream "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops lockups [llength $changes]"
  }
  dict for {chain entry} $report {
    lassign $entry flops changes lines
    foreach change $changes {
      lassign $change position from to name
      puts $stream "change $chain $position $name [list $from] [list $to]"
    }
  }
  puts $stream "# chain position kind instance domain"
  dict for {chain entry} $report {
    foreach line [lindex $entry 2] {
      lassign $line chain position kind name domain
      puts $stream "$chain $position $kind $name [list $domain]"
    }
  }
  close $stream

  foreach chain $chain_ids {
    lassign [dict get $report $chain] flops changes
    utl::info FLW 719 "scan stitch: chain $chain has $flops flops and [llength $changes] lockup latches"
  }
  utl::info FLW 720 "scan stitch: $flop_count flops in [llength $chain_ids] chains over\
    [dict size $domains] clock domains, $latch_count lockup latches, report in $report_dir/scan_chains.txt"
}

scan_stitch::run
