# OpenROAD procedures shared by both levels. A stage script sources platform.tcl, this file and
# the design's setup.tcl, in that order.

# Physical views: technology, cells of each flavour, then the design's own macros
proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef [cell_lefs $::vt_list] {
    read_lef $lef
  }
  if {[info exists ::extra_lefs]} {
    foreach lef $::extra_lefs {
      read_lef $lef
    }
  }
}

# Timing views, one OpenSTA corner for each name in corners
proc read_timing_views {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner $::vt_list] {
      read_liberty -corner $corner $lib
    }
    if {[info exists ::extra_libs] && [dict exists $::extra_libs $corner]} {
      foreach lib [dict get $::extra_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# Read an SDC and stop on any STA warning that it raises, such as a pattern that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 801 "$sdc: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $log]
  if {[llength $warnings] > 0} {
    utl::error FLW 802 "$sdc raised [llength $warnings] STA warnings, the first: [lindex $warnings 0]"
  }
}

proc set_dont_use_cells {} {
  foreach pattern $::dont_use_cells {
    set_dont_use [get_lib_cells $pattern]
  }
}

# Pins in the given order along one die edge between low and high (um), spread evenly over the
# layer's tracks there. Tracks beside a supply strap of the same layer are skipped, so that every
# pin can leave the edge on its own track.
proc place_pin_row {names edge layer low high {length 0.2}} {
  set block [ord::get_db_block]
  set layer_object [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $layer_object]
  set die [$block getDieArea]
  set half_width [expr {[$layer_object getWidth] / 2}]
  set spacing [$layer_object getSpacing]
  if {$edge in {bottom top}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }

  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer_object} {
          continue
        }
        if {$edge in {bottom top}} {
          lappend straps [list [$box xMin] [$box xMax]]
        } else {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }

  set low_dbu [ord::microns_to_dbu $low]
  set high_dbu [ord::microns_to_dbu $high]
  set free {}
  foreach track $tracks {
    if {$track - $half_width < $low_dbu || $track + $half_width > $high_dbu} {
      continue
    }
    set clear 1
    foreach strap $straps {
      lassign $strap strap_low strap_high
      if {$track + $half_width + $spacing > $strap_low && $track - $half_width - $spacing < $strap_high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }

  set count [llength $names]
  if {$count > [llength $free]} {
    utl::error FLW 803 "$count pins do not fit on the [llength $free] free $layer tracks from $low to $high um"
  }
  set width [ord::dbu_to_microns [$layer_object getWidth]]
  for {set index 0} {$index < $count} {incr index} {
    set track [ord::dbu_to_microns [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]]
    switch $edge {
      bottom {set location [list $track [expr {[ord::dbu_to_microns [$die yMin]] + $length / 2}]]}
      top {set location [list $track [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]]}
      left {set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $length / 2}] $track]}
      right {set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $length / 2}] $track]}
    }
    if {$edge in {bottom top}} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size
  }
}

# Every supply pin on its net, and each net in one piece with block pins
proc check_supplies {nets} {
  set failures {}
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "$net: $message"
    }
  }
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    lappend failures "$unconnected supply pins on no net"
  }
  return $failures
}

# Setup at the slow corner, hold at the fast one, paths and unconstrained points into report_dir
proc report_stage_timing {stage report_dir slow fast} {
  set prefix $report_dir/$stage
  report_checks -path_delay max -scenes $slow -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > ${prefix}_setup_paths.txt
  report_checks -path_delay max -scenes $slow -group_path_count 20 -format end > ${prefix}_setup_ends.txt
  report_checks -path_delay min -scenes $fast -group_path_count 20 -format full_clock_expanded \
    > ${prefix}_hold_paths.txt
  check_setup -verbose > ${prefix}_check_setup.txt

  set stream [open ${prefix}_summary.txt w]
  puts $stream "setup_wns_ps [format %.1f [worst_slack -max -corner $slow]]"
  puts $stream "setup_tns_ps [format %.1f [total_negative_slack -max -corner $slow]]"
  puts $stream "hold_wns_ps [format %.1f [worst_slack -min -corner $fast]]"
  puts $stream "hold_tns_ps [format %.1f [total_negative_slack -min -corner $fast]]"
  close $stream
  puts [exec cat ${prefix}_summary.txt]
}

# Endpoints that check_setup lists and that no path constrains. A reset synchronizer's first stage
# is bounded by set_max_delay from an input without a clock, which check_setup lists although the
# bound times it, so each listed point is tried for a constrained path.
proc unconstrained_endpoints {report_file} {
  check_setup -verbose -unconstrained_endpoints > $report_file
  set text [exec cat $report_file]
  set listed 0
  regexp {There are (\d+) unconstrained endpoints} $text match listed
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line match name]} {
      lappend names $name
    }
  }
  if {[llength $names] != $listed} {
    utl::error FLW 804 "$report_file: check_setup counts $listed unconstrained endpoints, [llength $names] were read"
  }
  set found {}
  foreach name $names {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
      lappend found $name
    }
  }
  return $found
}

# Layout picture for the run records; needs openroad -gui under QT_QPA_PLATFORM=offscreen. The
# area is given outright, because the view may not be fitted yet when the script runs.
proc save_layout_picture {file pixels} {
  set die [[ord::get_db_block] getDieArea]
  set area {}
  foreach corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    lappend area [ord::dbu_to_microns $corner]
  }
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  save_image -area $area -width $pixels $file
  if {![file exists $file]} {
    utl::error FLW 805 "no picture was written to $file"
  }
}
