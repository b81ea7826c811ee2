# sms_tile route mend: the nets that the detailed route left with violations are routed again.
# The route stage writes route_failed.odb and its violations to route_drc.rpt when its last
# iteration ends with violations. The router's own repair keeps each wire where it lies, and one
# M6 spacing violation between a top clock net and a partition's edge stayed through 64
# iterations (run tile_route_14), so this stage takes the wires of every net named in the report
# away and routes those nets again from their guides, with every other wire kept.
source flow/sms_tile/stage.tcl
set_thread_count 14

read_stage_db $build_dir/route_failed.odb {SS FF}
set ::clock_tree_built 1
read_constraints constraints/sms_tile_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

set block [ord::get_db_block]
set report [exec cat $build_dir/route_drc.rpt]
set names [lsort -unique [regexp -all -inline {net:[^ \n]+} $report]]
if {[llength $names] == 0} {
  utl::error FLW 852 "$build_dir/route_drc.rpt names no net"
}
foreach name $names {
  set net [$block findNet [string range $name 4 end]]
  if {$net eq "NULL"} {
    utl::error FLW 853 "$name of $build_dir/route_drc.rpt is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route mend: wire of [$net getName] taken away"
}

detailed_route -output_drc $build_dir/route_mend_drc.rpt -verbose 1
set router_violations 0
if {[file exists $build_dir/route_mend_drc.rpt]} {
  set router_violations [regexp -all -line {^violation type} [exec cat $build_dir/route_mend_drc.rpt]]
}
puts "router_violations $router_violations"
if {$router_violations > 0} {
  write_db $build_dir/route_mend_failed.odb
  utl::error FLW 854 "$router_violations router violations after the mend, listed in $build_dir/route_mend_drc.rpt"
}
write_db $build_dir/routed.odb
