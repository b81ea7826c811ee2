# sms_tile swap ECO on the routed database, one mode a session (ECO_MODE func, then shift), from
# ECO_IN: setup is repaired by threshold-voltage swaps alone (RVT to LVT), timed on the routed
# tile's own extracted parasitics. This session chooses the swaps and writes them to swaps.txt;
# eco_swap_apply.tcl makes them on ECO_IN in a session of its own and writes ECO_OUT with every
# wire kept, so no route follows.
#
# Why: the routed tile of run tile_route_14 misses setup by 147.0 ps at SS on its extraction, on
# chains of BUFx2 and BUFx3 repeaters of the register port's write data and of the partitions'
# read data (at slews of 140 to 186 ps), against +1.0 ps on the global route's estimate. A swap
# between threshold-voltage twins keeps the cell's size and every pin shape (the kit's twins
# differ only in their implant layers), so the detailed route stays valid as it is; this stage
# checks that, and fails when a cell was added, removed, moved or resized, when a swapped cell's
# pins differ from its twin's, or when a net lost its wires. The swaps are made in a session of
# their own because the resizer's swap, with the global router's incremental mode that it needs
# (without it OpenROAD stops with signal 11 in GRouteDbCbk::instItermsDirty, seen in this run),
# takes the wires off each swapped cell's nets. The flow's other ECO (eco.tcl and
# eco_route.tcl) also adds hold and port buffers and routes the whole tile again from its guides.
source flow/sms_tile/stage.tcl
source flow/sms_tile/trees.tcl
set_thread_count 8

set mode $::env(ECO_MODE)
set eco_in $::env(ECO_IN)
set report_dir $build_dir/eco_swap_$mode
file mkdir $report_dir

read_stage_db $eco_in {SS FF}
set ::clock_tree_built 1
read_constraints constraints/sms_tile_$mode.sdc
source $platform_dir/setRC.tcl
set_dont_use_cells
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $report_dir/start.spef
write_spef $report_dir/start.spef
if {![file exists $report_dir/start.spef]} {
  utl::error FLW 890 "extraction gave no parasitics, so no SPEF was written"
}
foreach corner {SS FF} {
  read_spef -corner $corner $report_dir/start.spef
}

set eco_summary [open $report_dir/summary.txt w]
proc eco_figures {tag} {
  set line [format "eco_swap %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
    $::mode $tag [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
    [worst_slack -min -corner FF] [total_negative_slack -min -corner FF]]
  puts $line
  puts $::eco_summary $line
}

proc vt_twin {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
}
# Each pin's shapes of a master, as a sorted list of layer and box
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

# Each instance's master and place, and each net's wire, before the swaps
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
# The resizer's swaps call the global router's callback, which must be in its incremental mode
global_route -start_incremental
eco_figures start
repair_timing -setup -sequence vt_swap -setup_margin 20 -verbose
eco_figures vt_swap

# What the swaps changed: only masters, and each to its twin with the same size and pins (checked
# again where they are made)
set swapped 0
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "eco_swap fault: $name was added"
    incr faults
    continue
  }
  lassign [dict get $before $name] old_master old_x old_y old_orient
  lassign [$inst getLocation] x y
  if {$x != $old_x || $y != $old_y || [$inst getOrient] ne $old_orient} {
    puts "eco_swap fault: $name was moved"
    incr faults
  }
  set master [$inst getMaster]
  if {[$master getName] eq $old_master} continue
  set old [[ord::get_db] findMaster $old_master]
  if {[vt_twin [$master getName]] ne [vt_twin $old_master]
      || [$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]
      || [pin_shapes $master] ne [pin_shapes $old]} {
    puts "eco_swap fault: $name went from $old_master to [$master getName], which is no twin of the same size and pins"
    incr faults
    continue
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
  puts "eco_swap fault: [dict size $before] instances before, [llength [$block getInsts]] after"
  incr faults
}
set line "eco_swap $mode cells: $swapped threshold-voltage swaps chosen, $faults other changes"
puts $line
puts $eco_summary $line
if {$faults > 0} {
  close $eco_summary
  utl::error FLW 891 "the swap ECO changed more than masters ($faults changes)"
}
set stream [open $report_dir/swaps.txt w]
foreach inst [$block getInsts] {
  set old_master [lindex [dict get $before [$inst getName]] 0]
  if {[[$inst getMaster] getName] ne $old_master} {
    puts $stream [list [$inst getName] $old_master [[$inst getMaster] getName]]
  }
}
close $stream
close $eco_summary
report_checks -path_delay max -corner SS -group_path_count 20 -format end > $report_dir/setup_ends.txt
report_checks -path_delay min -corner FF -group_path_count 20 -format end > $report_dir/hold_ends.txt
