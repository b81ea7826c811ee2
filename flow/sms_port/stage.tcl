# Common start of the sms_port stages from the clock tree on, and their reports
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/sms_port/setup.tcl
set_thread_count 4

# The clock buffers and gates are SLVT. Built from RVT cells, the core tree reached its latest flop
# 323 ps after the pin at SS, against a budget of 255 ps.
set clock_vt SLVT

# Views, then a stage's database. OpenROAD matches Liberty cells to the masters that it holds when
# the Liberty is read, so the LEF comes first, and again after the database if that has no clock
# cells yet.
proc read_stage_db {db corners} {
  set ::extra_lefs [cell_lefs $::clock_vt]
  set ::extra_libs {}
  foreach corner $corners {
    dict set ::extra_libs $corner [corner_libs $corner $::clock_vt]
  }
  read_physical_views
  read_timing_views $corners
  read_db $db
  if {[[ord::get_db] findMaster ICGx1_ASAP7_75t_[vt_tag $::clock_vt]] eq "NULL"} {
    foreach lef $::extra_lefs {
      read_lef -library $lef
    }
  }
}

# Arrival of each clock at its registers' active edges: the latest and earliest late arrival at the
# slow corner and the earliest early arrival at the fast one. The SDC's derates are in these.
# Clock gates are left out, since they are no sinks of the tree.
proc report_clock_trees {file clocks slow fast} {
  worst_slack -max
  set stream [open $file w]
  foreach clock $clocks {
    set late {}
    set early {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      if {$edge eq ""} {
        continue
      }
      dict for {key time} [::clock_arrival::edges $vertex $edge max] {
        lassign $key name corner
        if {$name eq $clock && $corner eq $slow} {
          lappend late [expr {$time * 1e12}]
        }
      }
      dict for {key time} [::clock_arrival::edges $vertex $edge min] {
        lassign $key name corner
        if {$name eq $clock && $corner eq $fast} {
          lappend early [expr {$time * 1e12}]
        }
      }
    }
    if {[llength $late] == 0 || [llength $early] == 0} {
      utl::error FLW 901 "$clock reaches no register with a propagated arrival"
    }
    set latest [tcl::mathfunc::max {*}$late]
    set earliest [tcl::mathfunc::min {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set line [format "%s sinks %d %s_latest_ps %.1f %s_earliest_ps %.1f %s_mean_ps %.1f %s_skew_ps %.1f %s_earliest_ps %.1f %s_skew_ps %.1f" \
      $clock [llength $late] $slow $latest $slow $earliest $slow $mean $slow [expr {$latest - $earliest}] \
      $fast [tcl::mathfunc::min {*}$early] $fast [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
    puts $stream $line
    puts $line
  }
  close $stream

  set details [file rootname $file]_sta.txt
  report_clock_latency -scenes $slow > $details
  report_clock_latency -scenes $fast >> $details
  report_clock_skew -setup -scenes $slow >> $details
  report_clock_skew -hold -scenes $fast >> $details
}

# Hold buffers as a share of the cell area, taps, end caps and fill left out. repair_timing names
# every buffer that hold repair inserts hold<N>.
proc report_hold_share {file} {
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set stream [open $file w]
  puts $stream [format "hold_buffers %d\nhold_area_um2 %.2f\ncell_area_um2 %.1f\nhold_share_pct %.2f" \
    $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
  close $stream
  puts [exec cat $file]
}
