# sms_tile clock trees, functional timing repair against them, and legalization
source flow/sms_tile/stage.tcl

read_stage_db $build_dir/place.odb {SS FF}
read_constraints constraints/sms_tile_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use_cells

# The platform's clock wire figure of 51 ohm/um overstates the trees, which run on M5 at 19 ohm/um
set_wire_rc -clock -layer M5

# The tree builder puts the partitions and the SRAMs on a macro tree of their own, with the top's
# registers behind a chain of delay buffers for the partitions' insertion delay, and it put the
# clock gates on the macro tree: gated registers then came 220 ps before the others. So the
# partitions' core_clk pins and the SRAMs' clock pins are taken off first. The top's tree is built
# alone, the partitions get a tree of their own from the root, and each SRAM clock pin is hung on
# the register tree's nearest leaf.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [sram_instances] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
set partition_pins {}
set core_root ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sms_port"} continue
  set iterm [$inst findITerm core_clk]
  set core_root [$iterm getNet]
  lappend partition_pins $iterm
  $iterm disconnect
}

set clock_tag [vt_tag $clock_vt]
set clock_buffers [list BUFx4_ASAP7_75t_$clock_tag BUFx8_ASAP7_75t_$clock_tag BUFx12f_ASAP7_75t_$clock_tag]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$clock_tag -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 -repair_clock_nets

# Partition tree, placed by hand since the tree builder failed on eight pins 600 um apart
# (CTS-0065). A root beside the clock mux drives a west and an east branch, each in the middle of
# its four partitions' pins, and each branch drives one leaf 10 um in front of each pin, so that
# every path has the same length.
set dbu [$block getDbUnitsPerMicron]
set clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_tag]
proc clock_buffer {name x y input output} {
  set inst [odb::dbInst_create $::block $::clock_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set north_low {}
set south_high {}
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
    lappend north_low [expr {double([$box yMin]) / $dbu}]
  } else {
    lappend south_high [expr {double([$box yMax]) / $dbu}]
  }
}
set middle_y [expr {([tcl::mathfunc::min {*}$north_low] + [tcl::mathfunc::max {*}$south_high]) / 2}]
lassign [[[$core_root getFirstOutput] getInst] getLocation] root_x root_y
set root_x [expr {double($root_x) / $dbu}]
set root_net [odb::dbNet_create $block core_clock_partitions]
clock_buffer clkbuf_partitions_root $root_x [expr {double($root_y) / $dbu}] $core_root $root_net

foreach side {west east} {
  set pins {}
  foreach iterm $partition_pins {
    lassign [pin_centre $iterm] x y
    if {($side eq "west") == ($x < $root_x)} {
      lappend pins $iterm
    }
  }
  set xs {}
  foreach iterm $pins {
    lappend xs [lindex [pin_centre $iterm] 0]
  }
  set branch_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set branch_net [odb::dbNet_create $block core_clock_partitions_$side]
  clock_buffer clkbuf_partitions_$side $branch_x $middle_y $root_net $branch_net
  foreach iterm $pins {
    lassign [pin_centre $iterm] x y
    set leaf_y [expr {$y > $middle_y ? $y - 10.0 : $y + 10.0}]
    set name [[$iterm getInst] getName]
    set leaf_net [odb::dbNet_create $block core_clock_${name}]
    clock_buffer clkbuf_partitions_$name $x $leaf_y $branch_net $leaf_net
    $iterm connect $leaf_net
  }
}
foreach net [$block getNets] {
  if {[string match core_clock_partitions* [$net getName]] || [string match core_clock_u_port* [$net getName]]} {
    $net setSigType CLOCK
  }
}
global_connect

# Each SRAM clock pin joins the leaf net, below its own clock root, whose driver is nearest
proc below_root {net root} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}

foreach {iterm root} $sram_clocks {
  set pin_box [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers == 0 || ![below_root $net $root]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 830 "no register leaf below $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  utl::info FLW 831 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"
}
detailed_placement

# Repair keeps to the data path's cells
set_dont_use [get_lib_cells *_ASAP7_75t_$clock_tag]

# The port budgets count from the mean register arrival once the trees exist, so the SDC is read again
set ::clock_tree_built 1
read_constraints constraints/sms_tile_func.sdc
estimate_parasitics -placement
report_stage_timing clock_built $build_dir SS FF
report_clock_trees $build_dir/clock_built_trees.txt SS FF

# Setup, then hold at both corners
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_stage_timing clock $build_dir SS FF
report_clock_trees $build_dir/clock_trees.txt SS FF
report_hold_share $build_dir/clock_hold.txt
report_design_area
check_macros
require_supplies
write_db $build_dir/clock_func.odb
