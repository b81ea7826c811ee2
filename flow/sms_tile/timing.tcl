# sms_tile timing of the placed tile at SS in the functional mode, with ideal clocks
source flow/sms_tile/stage.tcl
read_physical_views
read_timing_views SS
read_db $build_dir/place.odb
read_constraints constraints/sms_tile_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

check_constraints

set report $build_dir/timing_func_SS.rpt
utl::teeFileBegin $report
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
utl::teeFileEnd
