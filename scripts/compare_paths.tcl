# Worst setup paths of a routed level, reported on one set of parasitics: on the extracted SPEF the
# worst paths are found and listed, on any other SPEF the listed paths are reported again
source $::env(COMPARE_STAGE)
set out $::env(COMPARE_OUT)
set spef $::env(COMPARE_SPEF)
set list_file $::env(COMPARE_LIST)
set count [expr {[info exists ::env(COMPARE_COUNT)] ? $::env(COMPARE_COUNT) : 40}]

read_stage_db $::env(COMPARE_DB) {SS}
set ::clock_tree_built 1
read_constraints $::env(COMPARE_SDC)
if {![file readable $spef]} {
  puts "compare_paths: FAIL no SPEF $spef"
  exit 1
}
read_spef -corner SS $spef

if {![file exists $list_file]} {
  set stream [open $list_file w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $stream "$start $end"
  }
  close $stream
}

set stream [open $list_file]
set pairs [split [string trim [read $stream]] \n]
close $stream
if {[llength $pairs] == 0} {
  puts "compare_paths: FAIL no paths in $list_file"
  exit 1
}
file delete $out
foreach pair $pairs {
  lassign $pair start end
  set from [get_pins -quiet $start]
  if {[llength $from] == 0} {
    set from [get_ports $start]
  }
  set to [get_pins -quiet $end]
  if {[llength $to] == 0} {
    set to [get_ports $end]
  }
  report_checks -path_delay max -from $from -to $to -scenes SS -fields {slew cap fanout input_pins} \
    -format full_clock_expanded -digits 2 >> $out
}
puts "compare_paths: [llength $pairs] paths reported into $out"
