# Flat timing of one level in one mode at one corner, in OpenSTA; scripts/flat_timing.sh runs it
source flow/common/platform.tcl

set level $::env(FLAT_LEVEL)

# SRAM views. abstracts.tcl loops with the variable corner, so it is read before this session's
# corner is set.
if {$level eq "sms_tile"} {
  set build_dir build/sms_tile
  source flow/sms_tile/abstracts.tcl
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set sdc_file $::env(FLAT_SDC)
# The tile's exceptions for paths that only the flat netlist holds (inside the partitions)
set extra_sdc [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]
set port_netlist $::env(FLAT_PORT_NETLIST)
set port_spef $::env(FLAT_PORT_SPEF)
set top_netlist [expr {[info exists ::env(FLAT_TOP_NETLIST)] ? $::env(FLAT_TOP_NETLIST) : ""}]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT)}]
file mkdir $out_dir

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "flat_timing: $text"
}

proc stop {text} {
  puts "flat_timing: FAIL $text"
  exit 1
}

# Inputs
set inputs [list $sdc_file $port_netlist $port_spef]
if {$extra_sdc ne ""} {
  lappend inputs $extra_sdc
}
if {$level eq "sms_tile"} {
  lappend inputs $top_netlist
  if {!$development} {
    lappend inputs $top_spef
  }
} elseif {$level ne "sms_port"} {
  stop "unknown level $level"
}
foreach file $inputs {
  if {$file eq "" || ![file readable $file]} {
    stop "input missing: '$file'"
  }
}
if {$level eq "sms_tile"} {
  set netlists [list $top_netlist $port_netlist]
} else {
  set netlists [list $port_netlist]
}

# Cell flavours in the netlists
set vts {}
foreach netlist $netlists {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  foreach vt {RVT LVT SLVT} {
    if {$vt ni $vts && [regexp "_ASAP7_75t_[vt_tag $vt]\\M" $text]} {
      lappend vts $vt
    }
  }
}
unset text
puts "flat_timing: cell flavours $vts"

# Liberty at the corner
suppress_msg 1212
foreach vt $vts {
  foreach lib [corner_libs $corner $vt] {
    read_liberty $lib
  }
}
# The SRAMs have a typical view only, which serves every corner
if {$level eq "sms_tile"} {
  foreach lib $sram_libs {
    read_liberty $lib
  }
}

# Netlists
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level

set partitions {}
if {$level eq "sms_tile"} {
  foreach instance [get_cells -filter "ref_name == sms_port" *] {
    lappend partitions [get_full_name $instance]
  }
  set partitions [lsort -dictionary $partitions]
  if {$partitions ne {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}} {
    stop "the tile holds the partitions '$partitions', not u_port0 to u_port7"
  }
}

# Parasitics
proc read_parasitics {} {
  if {$::level eq "sms_port"} {
    read_spef $::port_spef
    return
  }
  if {$::top_spef ne ""} {
    read_spef $::top_spef
  }
  foreach instance $::partitions {
    read_spef -path $instance $::port_spef
  }
}
read_parasitics

# Constraints, as the flow reads them once the trees are built
set ::clock_tree_built 1
read_sdc $sdc_file
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
# The timer keeps the net models of the SDC's first clock-arrival query, which a later set_load
# does not reach, so the parasitics are read again once the SDC is in.
read_parasitics

# Annotation. A driver whose net has no load needs no parasitics (the clock tree's dummy loads
# and unused partition inputs), every other one must be annotated.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.txt
set stream [open $out_dir/annotation.txt]
set annotation [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  stop "report_parasitic_annotation gave no counts, see $out_dir/annotation.txt"
}
# The report lists each unannotated driver on a line of its own, and each partly annotated
# driver followed by its unannotated loads, indented further
set drivers [dict create unannotated {} partial {}]
set loads [dict create]
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend drivers $section $name
    set driver $name
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
    dict lappend loads $driver $name
  }
}
foreach {section count} [list unannotated $unannotated_count partial $partial_count] {
  if {[llength [dict get $drivers $section]] != $count} {
    stop "report_parasitic_annotation counts $count $section drivers, [llength [dict get $drivers $section]] were read"
  }
}

proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

proc driver_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {[llength $pin] != 1} {
    stop "unannotated driver $name is neither a pin nor a port"
  }
  return $pin
}

# Without a top SPEF, every net that touches the top lacks parasitics there
proc touches_top {driver} {
  set names [list $driver]
  if {[dict exists $::loads $driver]} {
    lappend names {*}[dict get $::loads $driver]
  }
  foreach name $names {
    if {![string match u_port*/* $name]} {
      return 1
    }
  }
  return 0
}

set dangling 0
set top_unannotated 0
set missing {}
foreach section {unannotated partial} {
  foreach name [dict get $drivers $section] {
    if {$section eq "unannotated" && [load_count [driver_pin $name]] == 0} {
      incr dangling
    } elseif {$development && $level eq "sms_tile" && [touches_top $name]} {
      incr top_unannotated
    } else {
      lappend missing "$section $name"
    }
  }
}
set annotation_line "unannotated_drivers $unannotated_count partial $partial_count dangling $dangling"
if {$development} {
  append annotation_line " top_without_spef $top_unannotated"
}
append annotation_line " unexpected [llength $missing]"
if {[llength $missing] > 0} {
  problem "[llength $missing] drivers with loads lack parasitics, the first: [lindex $missing 0]; see $out_dir/annotation.txt"
}

# Spread of the core_rst_n synchronizers (FLAT_CHECK=reset_spread), in place of the slack reports.
# The register port relies on every core_clk synchronizer of core_rst_n taking it within one
# edge of the others, so the spread of their sampling points, clock arrival included, must stay
# below one period less the first stage's setup and hold window. The SDC bounds each raw path
# only and has no hold check on it, so this session gives the reset an input delay of 0 on
# core_clk and takes out its hold exception, and holds the port resets released, so that the
# timer propagates early and late arrivals of core_rst_n alone.
set check [expr {[info exists ::env(FLAT_CHECK)] ? $::env(FLAT_CHECK) : ""}]
if {$check eq "reset_spread"} {
  if {$mode ne "func"} {
    stop "the reset spread is a functional-mode check, not $mode"
  }
  set resets [get_ports -quiet core_rst_n]
  if {[llength $resets] != 1} {
    stop "no core_rst_n port"
  }
  unset_path_exceptions -hold -from [get_ports *_rst_n]
  set_case_analysis 1 [get_ports port*_rst_n]
  set_input_delay 0 -clock core_clk $resets

  set stage_names {u_core_reset_sync.stage1_reg u_core_crossing_reset_sync.stage1_reg}
  if {$level eq "sms_tile"} {
    set stage_names {u_core_reset_sync.stage1_reg}
    foreach instance $partitions {
      lappend stage_names $instance/u_core_reset_sync.stage1_reg $instance/u_core_crossing_reset_sync.stage1_reg
    }
  }
  set period [sta::time_sta_ui [[sta::find_clock core_clk] period]]
  set rows {}
  set latest ""
  set earliest ""
  set window 0.0
  foreach name $stage_names {
    set pin [get_pins -quiet $name/D]
    if {[llength $pin] != 1} {
      stop "no synchronizer first stage $name"
    }
    # Offsets of the sampling point: data arrival less clock arrival, at both ends of its range.
    # A search frees the path ends of the one before, so each is read before the next.
    set late [find_timing_paths -from $resets -to $pin -path_delay max]
    if {[llength $late] != 1} {
      stop "no late path from core_rst_n to $name"
    }
    set setup [sta::time_sta_ui [$late margin]]
    set high [expr {[sta::time_sta_ui [$late data_arrival_time]] - [sta::time_sta_ui [$late target_clk_delay]]}]
    set early [find_timing_paths -from $resets -to $pin -path_delay min]
    if {[llength $early] != 1 || ![$early is_check]} {
      stop "no early path with a hold check from core_rst_n to $name"
    }
    set hold [sta::time_sta_ui [$early margin]]
    set low [expr {[sta::time_sta_ui [$early data_arrival_time]] - [sta::time_sta_ui [$early target_clk_delay]]}]
    lappend rows [format "%s %.1f %.1f %.1f %.1f" $name $low $high $setup $hold]
    if {$latest eq "" || $high > [lindex $latest 1]} {
      set latest [list $name $high]
    }
    if {$earliest eq "" || $low < [lindex $earliest 1]} {
      set earliest [list $name $low]
    }
    set window [expr {max($window, $setup + $hold)}]
  }
  set spread [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  set limit [expr {$period - $window}]
  set stream [open $out_dir/reset_spread.txt w]
  puts $stream "# first stage, sampling offset low and high, setup, hold (ps)"
  puts $stream [join $rows \n]
  close $stream
  set line [format "reset_spread_ps %.1f limit_ps %.1f period_ps %.1f window_ps %.1f stages %d earliest %s latest %s" \
    $spread $limit $period $window [llength $stage_names] [lindex $earliest 0] [lindex $latest 0]]
  set stream [open $out_dir/summary.txt w]
  puts $stream [join [list "level $level" "mode $mode" "corner $corner" $annotation_line $line] \n]
  close $stream
  puts "flat_timing: $line"
  if {[llength $problems] > 0} {
    stop "[llength $problems] problems, listed in $out_dir/annotation.txt"
  }
  if {$spread >= $limit} {
    stop [format "reset spread %.1f ps, not below %.1f ps (one period less the window)" $spread $limit]
  }
  puts "flat_timing: $level $mode $corner clean"
  exit 0
}

# Whole-design slack
set fields {slew cap fanout}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields $fields -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields $fields -digits 1 > $out_dir/hold_paths.txt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end > $out_dir/setup_ends.txt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end > $out_dir/hold_ends.txt

# Slack, launch pin and end pin of a path
proc path_line {path_end} {
  set start [get_full_name [[[$path_end path] start_path] pin]]
  set end [get_full_name [$path_end pin]]
  return [format "%.1f %s %s" [sta::time_sta_ui [$path_end slack]] $start $end]
}

set summary [list "level $level" "mode $mode" "corner $corner" "cell_flavours $vts" $annotation_line]
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set violations [sta::endpoint_violation_count $delay]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    stop "no constrained $check path"
  }
  lappend summary [format "%s_wns_ps %.1f" $check $worst]
  lappend summary [format "%s_tns_ps %.1f" $check $total]
  lappend summary "${check}_violations $violations"
  lappend summary "${check}_worst [path_line [lindex $ends 0]]"
  if {$worst < 0} {
    problem [format "%s slack %.1f ps, %d endpoints fail" $check $worst $violations]
  }
}

# Data pins of a path, from its end back to the launch pin
proc data_pins {path_end} {
  set path [$path_end path]
  set launch [[$path start_path] pin]
  set names {}
  foreach pin [$path pins] {
    lappend names [get_full_name $pin]
    if {$pin eq $launch} {
      break
    }
  }
  return $names
}

# Worst path of a query into a report file and a summary line
proc worst_path {label delay options report} {
  report_checks -path_delay $delay {*}$options -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields $::fields -digits 1 > $report
  set ends [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "$label none"
  }
  set worst [lindex $ends 0]
  if {[$worst slack] < 0} {
    problem "$label: [path_line $worst]"
  }
  return "$label [path_line $worst]"
}

# Paths across the partition boundary
if {$level eq "sms_tile"} {
  set boundary_inputs {}
  set boundary_outputs {}
  foreach instance $partitions {
    lappend boundary_inputs {*}[get_pins -filter "direction == input" $instance/*]
    lappend boundary_outputs {*}[get_pins -filter "direction == output" $instance/*]
  }
  set top_cells [get_cells -filter "ref_name != sms_port" *]
  set top_starts [concat $top_cells [all_inputs]]
  set top_ends [concat $top_cells [all_outputs]]
  set crossings [list \
    partition_to_top [list -through $boundary_outputs -to $top_ends] \
    top_to_partition [list -from $top_starts -through $boundary_inputs] \
    partition_to_partition [list -through $boundary_outputs -through $boundary_inputs]]
  foreach {crossing options} $crossings {
    foreach {check delay} {setup max hold min} {
      lappend summary [worst_path "crossing_${crossing}_$check" $delay $options \
        $out_dir/crossing_${crossing}_$check.txt]
    }
  }
}

# Worst hold inside each partition, on paths that never leave it
if {$level eq "sms_tile"} {
  set insides $partitions
} else {
  set insides [list ""]
}
set registers [all_registers -cells]
foreach inside $insides {
  set prefix [expr {$inside eq "" ? "" : "$inside/"}]
  set label [expr {$inside eq "" ? $level : $inside}]
  set cells {}
  foreach cell $registers {
    if {[string match "${prefix}*" [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] == 0} {
    stop "no registers in $label"
  }
  set report $out_dir/inside_${label}_hold.txt
  report_checks -path_delay min -from $cells -to $cells -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields $fields -digits 1 > $report
  set line "inside_${label}_hold none"
  foreach path_end [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 100 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set outside 0
    foreach name [data_pins $path_end] {
      if {![string match "${prefix}*" $name]} {
        set outside 1
        break
      }
    }
    if {!$outside} {
      set line "inside_${label}_hold [path_line $path_end]"
      break
    }
  }
  lappend summary $line
}

# Summary and verdict
set stream [open $out_dir/summary.txt w]
puts $stream [join $summary \n]
foreach text $problems {
  puts $stream "problem $text"
}
close $stream
if {[llength $problems] > 0} {
  stop "[llength $problems] problems, listed in $out_dir/summary.txt"
}
puts "flat_timing: $level $mode $corner clean"
