# Clock-tree insertion, skew and slew of one routed level in one mode, at SS and FF
source flow/common/platform.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting CLOCK_LEVEL sms_port]
set mode [setting CLOCK_MODE func]
set out_dir [setting CLOCK_OUT build/reports/$level]
set corners {SS FF}
file mkdir $out_dir
set report_file $out_dir/clock_trees_$mode.txt
set slew_file $out_dir/clock_trees_${mode}_slew.txt
file delete -force $report_file $slew_file

# Report rows and the verdict
set header {}
set rows {}
set failures {}

proc say {text} {
  lappend ::header $text
  puts "clock_trees: $text"
}

proc row {tree figure corner value {limit ""} {where ""}} {
  if {$limit eq ""} {
    set result -
  } elseif {$value <= $limit} {
    set result pass
  } else {
    set result FAIL
    lappend ::failures "$tree $figure at $corner is [format %.1f $value] ps, over $limit ps"
  }
  set shown [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]
  lappend ::rows [format "%-7s %-22s %-6s %9s %9s  %-6s %s" $tree $figure $corner $shown $limit $result $where]
}

proc finish {{stop ""}} {
  if {$stop ne ""} {
    lappend ::failures $stop
  }
  set stream [open $::report_file w]
  puts $stream "$::level clock trees, mode $::mode, corners $::corners"
  foreach line $::header {
    puts $stream $line
  }
  puts $stream ""
  puts $stream [format "%-7s %-22s %-6s %9s %9s  %-6s %s" tree figure corner value_ps limit_ps result where]
  foreach line $::rows {
    puts $stream $line
  }
  puts $stream ""
  foreach failure $::failures {
    puts $stream "fail: $failure"
  }
  if {[llength $::failures] == 0} {
    set verdict "clock_trees $::level $::mode: PASS"
  } else {
    set verdict "clock_trees $::level $::mode: FAIL ([llength $::failures] items)"
  }
  puts $stream $verdict
  close $stream
  puts [exec cat $::report_file]
  exit [expr {[llength $::failures] > 0}]
}

proc require_file {file what} {
  if {![file readable $file]} {
    finish "$what $file is missing"
  }
}

# Budgets of the plan's Clock trees section, in ps. A limit can be set lower for a test (for
# example CLOCK_LIMITS="core_skew=10"), never higher.
# The last, shift_pin_skew, is the skew between a partition's two clock pins that its own shift
# hold repair allows (either pin 100 ps late), not a budget of the plan.
set limits [dict create core_insertion 255 core_skew 70 port_insertion 350 port_skew 80 \
  root_to_pin 310 flat_insertion 595 flat_skew 100 shift_pin_skew 100]
foreach item [setting CLOCK_LIMITS ""] {
  if {![regexp {^(\w+)=([0-9.]+)$} $item -> name value] || ![dict exists $limits $name]} {
    finish "CLOCK_LIMITS: '$item' names no limit of this report"
  }
  if {$value > [dict get $limits $name]} {
    finish "CLOCK_LIMITS: $name=$value is above the plan's [dict get $limits $name] ps"
  }
  dict set limits $name $value
  say "limit $name lowered to $value ps for this run"
}

# Trees: name, the port whose fan-out defines its sinks, and the port where this mode's clock
# enters. At the tile in shift, scan_clk reaches every tree through the clock muxes.
if {$level eq "sms_port"} {
  set trees [list [list core core_clk core_clk] [list port port_clk port_clk]]
} elseif {$level eq "sms_tile"} {
  set root [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
  set trees [list [list core core_clk $root]]
  for {set port 0} {$port < 8} {incr port} {
    set root [expr {$mode eq "shift" ? "scan_clk" : "port${port}_clk"}]
    lappend trees [list port$port port${port}_clk $root]
  }
} else {
  finish "unknown level $level"
}
if {$mode ni {func shift}} {
  finish "unknown mode $mode"
}
set sdc [setting CLOCK_SDC constraints/${level}_$mode.sdc]

# The partition is read from its database in openroad, the tile flat from both netlists in sta
set in_openroad [expr {[info commands ord::get_db] ne ""}]
if {$in_openroad != ($level eq "sms_port")} {
  finish "$level is measured in [expr {$level eq "sms_port" ? "openroad" : "sta"}]"
}

# Walk the timing graph forward from a port through wires and cell arcs (buffers, inverters,
# clock gates, muxes), whatever the case analysis. A pin with a clock-to-output arc and no arc
# that passes the clock on is a sink. Entries are the first leaf pins inside each partition.
proc trace_tree {port} {
  set start [sta::get_port_pin [get_ports $port]]
  set seen [dict create [get_full_name $start] 1]
  set queue [list [list $start 0]]
  set pins {}
  set sinks {}
  set drivers {}
  set unbuffered 0
  set entries {}
  while {[llength $queue] > 0} {
    set next {}
    foreach item $queue {
      lassign $item pin buffered
      lappend pins $pin
      set name [get_full_name $pin]
      set inside ""
      regexp {^(u_port\d+)/} $name -> inside
      set passes 0
      set clocked 0
      set drives 0
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
          set clocked 1
          continue
        }
        if {$role ni {wire combinational}} {
          continue
        }
        set passes 1
        set to [$edge to_pin]
        set to_name [get_full_name $to]
        set to_buffered $buffered
        if {$role eq "combinational"} {
          set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
          if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set to_buffered 1
          }
        } else {
          set drives 1
        }
        if {[dict exists $seen $to_name]} {
          continue
        }
        dict set seen $to_name 1
        if {$role eq "wire" && [regexp {^(u_port\d+)/} $to_name -> to_inside] && $to_inside ne $inside} {
          dict lappend entries $to_inside $to
        }
        lappend next [list $to $to_buffered]
      }
      $edges finish
      if {$drives} {
        lappend drivers $pin
      }
      if {$clocked && !$passes} {
        lappend sinks $pin
        if {!$buffered} {
          incr unbuffered
        }
      }
    }
    set queue $next
  }
  return [dict create pins $pins sinks $sinks drivers $drivers unbuffered $unbuffered entries $entries]
}

# Clock arrivals at a pin, {clock corner source_edge} to seconds, late (max) or early (min)
proc arrivals {pin side {transitions {rise fall}}} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition $transitions {
    dict for {key time} [::clock_arrival::edges $vertex $transition $side] {
      if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] != [dict get $found $key]} {
        dict set found $key $time
      }
    }
  }
  return $found
}

proc sink_arrivals {pin side} {
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  if {$edge eq ""} {
    return {}
  }
  return [arrivals $pin $side $edge]
}

# Earliest of several pins' arrivals for each key
proc earliest_arrivals {pins side} {
  set found {}
  foreach pin $pins {
    dict for {key time} [arrivals $pin $side] {
      if {![dict exists $found $key] || $time < [dict get $found $key]} {
        dict set found $key $time
      }
    }
  }
  return $found
}

# Delay in ps from a reference's arrival to a sink's at one corner, the larger if both clock
# edges count; empty where the sink has no arrival there or the reference lacks that edge
proc delay_ps {sink reference corner} {
  set delay ""
  dict for {key time} $sink {
    if {[lindex $key 1] ne $corner} {
      continue
    }
    if {![dict exists $reference $key]} {
      return ""
    }
    set value [expr {($time - [dict get $reference $key]) * 1e12}]
    if {$delay eq "" || $value > $delay} {
      set delay $value
    }
  }
  return $delay
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Worst slew in ps of rise and fall at a pin at one corner
proc pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach transition {rise fall} {
    set value [$vertex slew_scenes_string $transition [list $scene] max 0 3]
    if {![string is double -strict $value]} {
      finish "slew at [get_full_name $pin] reads '$value'"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# Run a reading command and stop on any warning it raises, such as a SPEF net that matches nothing
proc read_checked {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    finish "$what: $message"
  }
  set warnings [regexp -all -inline -line {^(\[WARNING STA-\d+\]|Warning \d+:).*$} $log]
  set warnings [lsearch -all -inline -not -regexp $warnings {STA-1212|Warning 1212:}]
  if {[llength $warnings] > 0} {
    finish "$what raised [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

if {[catch {
  # Views and parasitics
  if {$level eq "sms_port"} {
    set db [setting CLOCK_DB build/sms_port/final.odb]
    set spef [setting CLOCK_SPEF build/sms_port/final.spef]
    require_file $db "the partition's routed database"
    require_file $spef "the partition's SPEF"
    require_file $sdc "the SDC"
    source flow/sms_port/stage.tcl
    read_stage_db $db $corners
    say "read $db, $sdc and, at each corner, $spef (openroad)"
  } else {
    set db [setting CLOCK_DB build/sms_tile/final.odb]
    set netlist [setting CLOCK_NETLIST build/sms_tile/final.v]
    set spef [setting CLOCK_SPEF build/sms_tile/final.spef]
    set port_netlist [setting CLOCK_PORT_NETLIST build/sms_port/final.v]
    set port_spef [setting CLOCK_PORT_SPEF build/sms_port/final.spef]
    if {![file exists $db]} {
      finish "the tile's routed database $db is missing: the tile is not routed yet, so no tile figure was measured"
    }
    foreach {file what} [list $netlist "the tile's netlist" $spef "the tile's SPEF" \
      $port_netlist "the partition's netlist" $port_spef "the partition's SPEF" $sdc "the SDC"] {
      require_file $file $what
    }
    # The platform's Liberty raises STA-1212 (a timing group from an output) throughout
    suppress_msg 1212
    define_corners {*}$corners
    # The SRAMs have one typical view. As in the tile's flow it is named at both corners, and
    # OpenSTA refuses the second reading (STA-1140), so both corners take the first.
    set srams [list $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib]
    foreach corner $corners {
      foreach lib [concat [corner_libs $corner {RVT LVT SLVT}] $srams] {
        read_liberty -corner $corner $lib
      }
    }
    read_verilog $port_netlist
    read_verilog $netlist
    link_design sms_tile
    say "read $netlist with $port_netlist for u_port0 to u_port7, flat (sta)"

    # This OpenSTA keeps one SPEF for each corner, so the tile's and eight copies of the
    # partition's are merged into one file first
    set flat_spef $out_dir/flat.spef
    set instances {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}
    if {![file exists $flat_spef] || [file mtime $flat_spef] < max([file mtime $spef], [file mtime $port_spef])} {
      file delete $flat_spef
      if {[catch {exec python3 scripts/clock_flat_spef.py --top $spef --partition $port_spef \
        --instances {*}$instances --out $flat_spef 2>@1} message]} {
        file delete $flat_spef
        finish "merging the SPEF files: $message"
      }
      puts $message
    }
    say "read $sdc and, at each corner, $flat_spef ($spef with $port_spef under each u_port<N>)"
    set spef $flat_spef
  }

  # The SDC counts its port budgets from the built trees
  set stream [open $sdc]
  set sdc_text [read $stream]
  close $stream
  set ::clock_tree_built 1
  read_checked $sdc [list read_sdc $sdc]

  # Only a design-wide limit is applied; any other form stops the report
  set slew_limit ""
  foreach line [split $sdc_text \n] {
    if {![regexp {^\s*set_max_transition\s} $line]} {
      continue
    }
    if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]\s*(#.*)?$} $line -> slew_limit]} {
      finish "$sdc: '[string trim $line]' is not a design-wide max transition, which this report does not apply"
    }
  }
  if {$slew_limit eq ""} {
    say "slew: $sdc sets no max transition, so clock slew is reported without a limit"
  } else {
    say "slew: every pin of the trees is held to the SDC's max transition of $slew_limit ps"
  }

  # Sinks. A sink that no buffer or inverter drives means that the tree was never built.
  set traced {}
  foreach tree $trees {
    lassign $tree name port root
    set found [trace_tree $port]
    dict set traced $name $found
    set count [llength [dict get $found sinks]]
    if {$count == 0} {
      finish "$port reaches no register"
    }
    if {[dict get $found unbuffered] > 0} {
      finish "no clock tree: $port reaches [dict get $found unbuffered] of its $count sinks through no buffer or inverter"
    }
    row $name sinks - $count
  }

  # Parasitics
  foreach corner $corners {
    read_checked "$spef at $corner" [list read_spef -corner $corner $spef]
  }
  sta::worst_slack_cmd max

  # Every pin that drives a tree net must carry extracted parasitics. The tree builder's dummy
  # loads (clkload<N>) drive no net and are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> pin_name]} {
      dict set unannotated $pin_name 1
    }
  }
  dict for {name found} $traced {
    foreach pin [dict get $found drivers] {
      if {[dict exists $unannotated [get_full_name $pin]]} {
        finish "the $name tree's driver [get_full_name $pin] has no or partial parasitics"
      }
    }
  }
  say "every pin that drives a tree net is annotated from the SPEF"

  # In shift the SDC holds scan_en at 1, and OpenSTA then passes no rising edge through a clock
  # gate whose test enable is constant, so the gated registers get no clock. The constant is
  # lifted for the measurement, which leaves the gates open as they are in shift.
  if {$mode eq "shift"} {
    set untimed 0
    dict for {name found} $traced {
      foreach pin [dict get $found sinks] {
        if {[dict size [sink_arrivals $pin max]] == 0} {
          incr untimed
        }
      }
    }
    unset_case_analysis [get_ports scan_en]
    sta::worst_slack_cmd max
    say "with the SDC's scan_en = 1, $untimed sinks had no clock arrival; measured with scan_en left free"
  }

  set slew_stream [open $slew_file w]
  puts $slew_stream "tree corner slew_ps pin"

  # Arrivals and slew by tree and corner
  foreach tree $trees {
    lassign $tree name port root
    set found [dict get $traced $name]
    set root_pin [sta::get_port_pin [get_ports $root]]
    set root_late [arrivals $root_pin max]
    set root_early [arrivals $root_pin min]
    set kind [expr {$name eq "core" ? "core" : "port"}]

    # Partition pins: at the tile, the first leaf pins inside; in the partition, its own port
    set pin_late {}
    if {$level eq "sms_port"} {
      dict set pin_late $level $root_late
    } else {
      dict for {partition entries} [dict get $found entries] {
        dict set pin_late $partition [earliest_arrivals $entries max]
      }
    }

    set late_all {}
    set early_all {}
    set inner {}
    array unset latest
    foreach pin [dict get $found sinks] {
      set late [sink_arrivals $pin max]
      set early [sink_arrivals $pin min]
      set partition $level
      regexp {^(u_port\d+)/} [get_full_name $pin] -> partition
      foreach corner $corners {
        set from_root [delay_ps $late $root_late $corner]
        set early_from_root [delay_ps $early $root_early $corner]
        if {$from_root eq "" || $early_from_root eq ""} {
          finish "$name: no $corner clock arrival at [get_full_name $pin]"
        }
        dict lappend late_all $corner $from_root
        dict lappend early_all $corner $early_from_root
        if {[dict exists $pin_late $partition]} {
          set inside [delay_ps $late [dict get $pin_late $partition] $corner]
          if {$inside eq ""} {
            finish "$name: no $corner arrival at the $partition pin for [get_full_name $pin]"
          }
          dict lappend inner $partition,$corner $inside
          if {![info exists latest($partition,$corner)] || $inside > [lindex $latest($partition,$corner) 0]} {
            set latest($partition,$corner) [list $inside [get_full_name $pin]]
          }
        }
      }
    }

    foreach corner $corners {
      set late [dict get $late_all $corner]
      row $name mean_from_root $corner [mean $late]
      row $name early_skew $corner [spread [dict get $early_all $corner]]
      if {$level eq "sms_port"} {
        lassign $latest($level,$corner) value where
        row $name insertion $corner $value [dict get $limits ${kind}_insertion] $where
        row $name skew $corner [spread $late] [dict get $limits ${kind}_skew]
      } elseif {$kind eq "core"} {
        row $name flat_insertion $corner [tcl::mathfunc::max {*}$late] [dict get $limits flat_insertion]
        row $name flat_skew $corner [spread $late] [dict get $limits flat_skew]
      } else {
        row $name skew $corner [spread $late] [dict get $limits port_skew]
      }

      # Inside each partition, from its pin
      if {$level eq "sms_tile"} {
        foreach partition [lsort [dict keys [dict get $found entries]]] {
          if {![dict exists $inner $partition,$corner]} {
            continue
          }
          set pin_arrival [delay_ps [dict get $pin_late $partition] $root_late $corner]
          if {$pin_arrival eq ""} {
            finish "$name: no $corner arrival at the $partition pin"
          }
          set limit [expr {$kind eq "core" ? [dict get $limits root_to_pin] : ""}]
          row $name root_to_$partition $corner $pin_arrival $limit
          lassign $latest($partition,$corner) value where
          row $name insertion_$partition $corner $value [dict get $limits ${kind}_insertion] $where
          if {$kind eq "core"} {
            row $name skew_$partition $corner [spread [dict get $inner $partition,$corner]] [dict get $limits core_skew]
          }
        }
      }

      # Slew at every pin of the tree
      set scene [sta::find_scene $corner]
      set worst 0.0
      set worst_pin ""
      foreach pin [dict get $found pins] {
        set value [pin_slew $pin $scene]
        puts $slew_stream [format "%s %s %.1f %s" $name $corner $value [get_full_name $pin]]
        if {$value > $worst} {
          set worst $value
          set worst_pin [get_full_name $pin]
        }
      }
      row $name worst_slew $corner $worst $slew_limit $worst_pin
    }
  }
  close $slew_stream
  say "slew at each pin of the trees: $slew_file"

  # Skew between each partition's two clock pins in shift, where scan_clk feeds both. For hold
  # it is the later pin's late arrival less the other's early one.
  if {$level eq "sms_tile" && $mode eq "shift"} {
    set root_pin [sta::get_port_pin [get_ports scan_clk]]
    set root_late [arrivals $root_pin max]
    set root_early [arrivals $root_pin min]
    for {set port 0} {$port < 8} {incr port} {
      set partition u_port$port
      set core_entries [dict get [dict get $traced core] entries]
      set port_entries [dict get [dict get $traced port$port] entries]
      if {![dict exists $core_entries $partition] || ![dict exists $port_entries $partition]} {
        finish "scan_clk reaches no pair of clock pins of $partition"
      }
      set core_pins [dict get $core_entries $partition]
      set port_pins [dict get $port_entries $partition]
      foreach corner $corners {
        set core_late [delay_ps [earliest_arrivals $core_pins max] $root_late $corner]
        set core_early [delay_ps [earliest_arrivals $core_pins min] $root_early $corner]
        set port_late [delay_ps [earliest_arrivals $port_pins max] $root_late $corner]
        set port_early [delay_ps [earliest_arrivals $port_pins min] $root_early $corner]
        if {"" in [list $core_late $core_early $port_late $port_early]} {
          finish "no $corner scan_clk arrival at a clock pin of $partition"
        }
        set skew [expr {max($core_late - $port_early, $port_late - $core_early)}]
        set later [expr {$core_late - $port_early >= $port_late - $core_early ? "core_clk late" : "port_clk late"}]
        row pins shift_pin_skew_$partition $corner $skew [dict get $limits shift_pin_skew] $later
      }
    }
  }
} message]} {
  finish "stopped: $message"
}
finish
