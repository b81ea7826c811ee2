name,figure,value
sms_port,bench_throughput_gbps,425.01
sms_port,bench_workload_end_ns,2553.1
sms_port,bench_workload_start_ns,1563.1
sms_port,cell_area_um2,5624.98
sms_port,core_area_um2,9506.67
sms_port,die_area_um2,9958.3
sms_port,excepted_endpoints,318
sms_port,exceptions,12
sms_port,hold_slack_ns,0.003837
sms_port,max_delays_ns,10.941
sms_port,period_ns,0.941
sms_port,power_mw,3.91508
sms_port,setup_slack_ns,0.015957
sms_port,synth_cells,25258
sms_port,timed_endpoints,38746
sms_port,wire_length_um,197510
