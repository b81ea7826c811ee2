name,figure,value
sms_port,bench_throughput_gbps,425.01
sms_port,bench_workload_end_ns,2553.1
sms_port,bench_workload_start_ns,1563.1
sms_port,cell_area_um2,5778.84
sms_port,core_area_um2,9611.21
sms_port,die_area_um2,10064.9
sms_port,excepted_endpoints,318
sms_port,exceptions,12
sms_port,hold_slack_ns,0.006735
sms_port,max_delays_ns,10.941
sms_port,period_ns,0.941
sms_port,power_mw,3.91303
sms_port,setup_slack_ns,0.015699
sms_port,synth_cells,26646
sms_port,timed_endpoints,38746
sms_port,wire_length_um,196371
sms_tile,bench_throughput_gbps,425.01
sms_tile,bench_workload_end_ns,2553.1
sms_tile,bench_workload_start_ns,1563.1
sms_tile,cell_area_um2,6525.77
sms_tile,core_area_um2,206787
sms_tile,die_area_um2,207747
sms_tile,excepted_endpoints,1468
sms_tile,exceptions,19
sms_tile,hold_slack_ns,-0.006775
sms_tile,max_delays_ns,6.941
sms_tile,period_ns,0.941
sms_tile,power_mw,151.897
sms_tile,setup_slack_ns,-0.379985
sms_tile,synth_cells,23914
sms_tile,timed_endpoints,40532
sms_tile,wire_length_um,3.87324e+06
