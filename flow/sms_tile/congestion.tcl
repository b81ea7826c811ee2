# sms_tile global route of the placement, for the congestion report and its pictures (openroad -gui, offscreen)
source flow/sms_tile/stage.tcl
read_physical_views
read_timing_views SS
read_db $build_dir/place.odb
read_constraints constraints/sms_tile_func.sdc
source $platform_dir/setRC.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# The run goes on through overflow so that the report shows where it lies. Five rip-up rounds
# show that; fifty took over two hours. The clock nets have no tree before clock tree synthesis,
# so nets of over 1,000 pins stay out of the count.
utl::teeFileBegin $build_dir/route_usage.rpt
global_route -allow_congestion -congestion_iterations 5 -verbose -skip_large_fanout_nets 1000 \
  -congestion_report_file $build_dir/congestion.rpt
utl::teeFileEnd

write_db $build_dir/congestion.odb

# Pictures: the placement with its macros and pins, and the routing congestion map
if {[gui::enabled]} {
  set die [[ord::get_db_block] getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  save_image -area $area -width 1000 $build_dir/place.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -width 1000 $build_dir/congestion.png
}
