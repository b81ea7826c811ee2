# Common start of every OpenROAD stage of sms_tile, and the gates that stop a stage
source flow/common/platform.tcl
source flow/common/openroad.tcl
source $::env(DESIGN_SETUP)
set_thread_count $thread_count

# Unconstrained endpoints, unclocked registers, loops and generated clocks. Missing input delays
# are left out, since the asynchronous inputs have none by design. check_setup also lists two
# kinds of endpoint that are constrained after all: a reset synchronizer's first stage, which a
# set_max_delay from an unclocked input bounds, and an output that a false path covers (scan_out
# in the functional mode). Each listed endpoint is tried for either before it counts.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  if {[string trim $log] ne ""} {
    puts $log
    utl::error FLW 803 "check_setup is not clean"
  }

  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::redirectStringEnd]
  set open {}
  foreach line [split $log \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set objects [get_pins -quiet $name]
    set output 0
    if {[llength $objects] == 0} {
      set objects [get_ports -quiet $name]
      set output 1
    }
    if {[llength $objects] == 0} {
      utl::error FLW 808 "check_setup listed $name, which is neither a pin nor a port"
    }
    if {[llength [find_timing_paths -to $objects -path_delay max]] > 0} continue
    if {$output && [llength [find_timing_paths -to $objects -path_delay max -unconstrained]] == 0} continue
    lappend open $name
  }
  if {[llength $open] > 0} {
    utl::error FLW 809 "[llength $open] unconstrained endpoints, the first: [lindex $open 0]"
  }
  puts "check_setup: every endpoint constrained"
}

# Every macro placed, fixed, inside the die and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 804 "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      utl::error FLW 805 "macro $name lies outside the die"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        utl::error FLW 806 "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed, fixed, inside the die and apart"
}

proc require_supplies {} {
  set failures [check_supplies {VDD VSS}]
  if {[llength $failures] > 0} {
    utl::error FLW 807 "supplies: [join $failures {; }]"
  }
  puts "supplies: every supply pin connected, VDD and VSS grids whole"
}
