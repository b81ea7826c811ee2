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
set ::mend_strips {}
set ::mend_blockages {}
set report [exec cat $build_dir/route_drc.rpt]
set names [lsort -unique [regexp -all -inline {net:[^ \n]+} $report]]
if {[llength $names] == 0} {
  utl::error FLW 852 "$build_dir/route_drc.rpt names no net"
}
# A violation between a top net and a partition (run tile_route_14): the partition's abstract
# obstructs each layer up to 31 nm short of its outline, and the router took the top track
# just outside the outline with a via whose enclosure on the obstructed layer fell inside
# that gap, closer to the obstruction than the layer's spacing. The router kept the via
# there through every repair iteration, since its guide leads along the outline. So for
# each such violation the gap on the violation's layer along the partition side nearest the
# marker is filled with a routing blockage, and on the layer above, when it runs along that
# side, a blockage covers the first track outside the outline as well, so that the via has to
# come down one track further out. The blockages are taken away again before the database is
# written; a shape of another net that meets one is reported by the router as a violation.
proc partition_side_gap {inst layer mx0 my0 mx1 my1} {
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]; set y0 [$bbox yMin]; set x1 [$bbox xMax]; set y1 [$bbox yMax]
  set master [$inst getMaster]
  set w [$master getWidth]; set h [$master getHeight]
  set orient [$inst getOrient]
  set strips {}
  foreach obs [$master getObstructions] {
    if {[$obs getTechLayer] eq "NULL" || [[$obs getTechLayer] getName] ne [$layer getName]} { continue }
    set ox0 [$obs xMin]; set oy0 [$obs yMin]; set ox1 [$obs xMax]; set oy1 [$obs yMax]
    switch $orient {
      R0   { set r [list [expr {$x0 + $ox0}] [expr {$y0 + $oy0}] [expr {$x0 + $ox1}] [expr {$y0 + $oy1}]] }
      MX   { set r [list [expr {$x0 + $ox0}] [expr {$y0 + $h - $oy1}] [expr {$x0 + $ox1}] [expr {$y0 + $h - $oy0}]] }
      MY   { set r [list [expr {$x0 + $w - $ox1}] [expr {$y0 + $oy0}] [expr {$x0 + $w - $ox0}] [expr {$y0 + $oy1}]] }
      R180 { set r [list [expr {$x0 + $w - $ox1}] [expr {$y0 + $h - $oy1}] [expr {$x0 + $w - $ox0}] [expr {$y0 + $h - $oy0}]] }
      default { utl::error FLW 855 "[$inst getName] has orientation $orient, which the route mend does not handle" }
    }
    lassign $r rx0 ry0 rx1 ry1
    # The gap on each side of the outline, kept only on the side within 1 um of the marker,
    # with the side's name
    set near 1000
    if {$rx1 < $x1 && abs($mx0 - $x1) < $near} { lappend strips [list east $rx1 $ry0 $x1 $ry1] }
    if {$rx0 > $x0 && abs($mx1 - $x0) < $near} { lappend strips [list west $x0 $ry0 $rx0 $ry1] }
    if {$ry1 < $y1 && abs($my0 - $y1) < $near} { lappend strips [list north $rx0 $ry1 $rx1 $y1] }
    if {$ry0 > $y0 && abs($my1 - $y0) < $near} { lappend strips [list south $rx0 $y0 $rx1 $ry0] }
  }
  return $strips
}

set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set blockages 0
foreach {all inst_name mx0 my0 mx1 my1 layer_name} [regexp -all -inline \
    {srcs: inst:(\S+) net:\S+\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $report] {
  set layer [$tech findLayer $layer_name]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || $layer eq "NULL"} {
    utl::error FLW 856 "inst $inst_name or layer $layer_name of $build_dir/route_drc.rpt is not in the database"
  }
  set m [lmap v [list $mx0 $my0 $mx1 $my1] {expr {round($v * $dbu)}}]
  # The layer above: the first track outside the outline is blocked along the side when that
  # layer runs parallel to it, so that no via comes down beside the partition's edge
  set upper [$layer getUpperLayer]
  if {$upper ne "NULL"} { set upper [$upper getUpperLayer] }
  foreach gap [partition_side_gap $inst $layer {*}$m] {
    lassign $gap side gx0 gy0 gx1 gy1
    set blocks [list [list $layer [list $gx0 $gy0 $gx1 $gy1]]]
    if {$upper ne "NULL" && [$upper getRoutingLevel] > 0 && [$upper getRoutingLevel] <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
      set uw [$upper getWidth]
      set along [expr {$side eq "east" || $side eq "west" ? "VERTICAL" : "HORIZONTAL"}]
      if {[$upper getDirection] eq $along} {
        switch $side {
          east  { lappend blocks [list $upper [list $gx0 $gy0 [expr {$gx1 + $uw}] $gy1]] }
          west  { lappend blocks [list $upper [list [expr {$gx0 - $uw}] $gy0 $gx1 $gy1]] }
          north { lappend blocks [list $upper [list $gx0 $gy0 $gx1 [expr {$gy1 + $uw}]]] }
          south { lappend blocks [list $upper [list $gx0 [expr {$gy0 - $uw}] $gx1 $gy1]] }
        }
      }
    }
    foreach block_item $blocks {
      lassign $block_item blayer rect
      set key [list $inst_name [$blayer getName] $rect]
      if {[lsearch -exact $::mend_strips $key] >= 0} { continue }
      lappend ::mend_strips $key
      lappend ::mend_blockages [odb::dbObstruction_create $block $blayer {*}$rect]
      incr blockages
      puts "route mend: [$blayer getName] blockage [lmap v $rect {expr {$v / double($dbu)}}] on the $side side of $inst_name"
    }
  }
}
puts "route mend: $blockages blockages"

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
# The blockages served this route only and are not part of the layout
foreach obstruction $::mend_blockages { odb::dbObstruction_destroy $obstruction }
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
