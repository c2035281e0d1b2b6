name,figure,value
lugger_ise,bench_beat_to_write_cycles,6
lugger_ise,bench_cycles,4651
lugger_ise,bench_latency_payload_bytes_per_cycle,64
lugger_ise,bench_payload_bytes_per_cycle,64
lugger_ise,bench_random_payload_bytes_per_cycle,50.46
lugger_ise,bench_traffic_end_ns,3593.5
lugger_ise,bench_traffic_start_ns,927
lugger_ise,cell_area_um2,20518.7
lugger_ise,core_area_um2,66114
lugger_ise,die_area_um2,67260.2
lugger_ise,excepted_endpoints,324
lugger_ise,exceptions,14
lugger_ise,hold_slack_ns,0.007999
lugger_ise,max_delays_ns,11.9939
lugger_ise,period_ns,1.0416
lugger_ise,power_mw,209.899
lugger_ise,setup_slack_ns,0.031181
lugger_ise,synth_cells,100908
lugger_ise,timed_endpoints,109755
lugger_ise,wire_length_um,1.54651e+06
lugger_ise_b0,bench_beat_to_write_cycles,6
lugger_ise_b0,bench_cycles,4651
lugger_ise_b0,bench_latency_payload_bytes_per_cycle,64
lugger_ise_b0,bench_payload_bytes_per_cycle,64
lugger_ise_b0,bench_random_payload_bytes_per_cycle,50.46
lugger_ise_b0,bench_traffic_end_ns,3593.5
lugger_ise_b0,bench_traffic_start_ns,927
lugger_ise_b0,cell_area_um2,20518.7
lugger_ise_b0,core_area_um2,66114
lugger_ise_b0,die_area_um2,67260.2
lugger_ise_b0,excepted_endpoints,324
lugger_ise_b0,exceptions,14
lugger_ise_b0,hold_slack_ns,0.007999
lugger_ise_b0,max_delays_ns,11.9523
lugger_ise_b0,period_ns,1
lugger_ise_b0,power_mw,216.352
lugger_ise_b0,setup_slack_ns,0.011631
lugger_ise_b0,synth_cells,100908
lugger_ise_b0,timed_endpoints,109755
lugger_ise_b0,wire_length_um,1.54651e+06
