# sms_tile swap ECO, second session of a mode: the threshold-voltage swaps that eco_swap.tcl chose
# (ECO_MODE's swaps.txt) are made on ECO_IN with the database's own swap, outside the resizer and
# the global router, so that every wire stays, and the result is written to ECO_OUT. It fails when
# a swap is not between twins of the same size and pin shapes, when an instance is missing or not
# of the master that the choice started from, or when any net loses its wires. The tile is then
# timed on the extracted parasitics of the choosing session, which the swaps do not change.
source flow/sms_tile/stage.tcl
source flow/sms_tile/trees.tcl
set_thread_count 8

set mode $::env(ECO_MODE)
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set report_dir $build_dir/eco_swap_$mode
foreach file {swaps.txt start.spef} {
  if {![file exists $report_dir/$file]} {
    utl::error FLW 892 "$report_dir/$file is missing: eco_swap.tcl in $mode mode comes first"
  }
}

read_stage_db $eco_in {SS FF}
set block [ord::get_db_block]
set db [ord::get_db]

proc vt_twin {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
}
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired $net
  }
}

set swapped 0
set faults 0
set stream [open $report_dir/swaps.txt r]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 3} {
    utl::error FLW 893 "unparsed line in $report_dir/swaps.txt: $line"
  }
  lassign $line name old_name new_name
  set inst [$block findInst $name]
  set new [$db findMaster $new_name]
  if {$inst eq "NULL" || $new eq "NULL"} {
    puts "eco_swap fault: $name or $new_name is not in the database"
    incr faults
    continue
  }
  set old [$inst getMaster]
  if {[$old getName] ne $old_name} {
    puts "eco_swap fault: $name is [$old getName], not $old_name"
    incr faults
    continue
  }
  if {[vt_twin $new_name] ne [vt_twin $old_name]
      || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]
      || [pin_shapes $new] ne [pin_shapes $old]} {
    puts "eco_swap fault: $old_name and $new_name of $name are no twins of the same size and pins"
    incr faults
    continue
  }
  if {![$inst swapMaster $new]} {
    puts "eco_swap fault: the database refused to swap $name to $new_name"
    incr faults
    continue
  }
  incr swapped
}
close $stream

set unwired 0
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    incr unwired
  }
}
set summary [open $report_dir/apply.txt w]
set line "eco_swap $mode applied: $swapped threshold-voltage swaps, $faults faults; $unwired nets lost their wires"
puts $line
puts $summary $line
if {$faults > 0 || $unwired > 0} {
  close $summary
  utl::error FLW 894 "the swap ECO's swaps could not all be made ($faults) or took wires off $unwired nets"
}

set ::clock_tree_built 1
read_constraints constraints/sms_tile_$mode.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $report_dir/start.spef
}
set line [format "eco_swap %s applied setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $mode [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
  [worst_slack -min -corner FF] [total_negative_slack -min -corner FF]]
puts $line
puts $summary $line
close $summary
report_checks -path_delay max -corner SS -group_path_count 20 -format end > $report_dir/applied_setup_ends.txt
report_checks -path_delay min -corner FF -group_path_count 20 -format end > $report_dir/applied_hold_ends.txt

check_macros
require_supply_pins
write_db $eco_out
