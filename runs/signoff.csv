name,figure,value
axt_analyzer,bench_frame_cycles,1024
axt_analyzer,bench_power_window_end_ns,526653
axt_analyzer,bench_power_window_start_ns,517634
axt_analyzer,bench_result_latency_cycles,15
axt_analyzer,cell_area_um2,817472
axt_analyzer,core_area_um2,4.43651e+06
axt_analyzer,die_area_um2,4.7104e+06
axt_analyzer,excepted_endpoints,686
axt_analyzer,exceptions,16
axt_analyzer,hold_slack_ns,0.057005
axt_analyzer,max_delays_ns,8.695
axt_analyzer,period_ns,8.695
axt_analyzer,power_mw,96.2429
axt_analyzer,setup_slack_ns,0.6701
axt_analyzer,synth_cells,37791
axt_analyzer,timed_endpoints,27608
axt_analyzer,wire_length_um,2.57461e+06
axt_analyzer_eco1,bench_frame_cycles,1024
axt_analyzer_eco1,bench_power_window_end_ns,526653
axt_analyzer_eco1,bench_power_window_start_ns,517634
axt_analyzer_eco1,bench_result_latency_cycles,15
axt_analyzer_eco1,cell_area_um2,817472
axt_analyzer_eco1,core_area_um2,4.43651e+06
axt_analyzer_eco1,die_area_um2,4.7104e+06
axt_analyzer_eco1,excepted_endpoints,686
axt_analyzer_eco1,exceptions,16
axt_analyzer_eco1,hold_slack_ns,0.05703
axt_analyzer_eco1,max_delays_ns,8.695
axt_analyzer_eco1,period_ns,8.695
axt_analyzer_eco1,power_mw,96.2443
axt_analyzer_eco1,setup_slack_ns,0.6701
axt_analyzer_eco1,synth_cells,37776
axt_analyzer_eco1,timed_endpoints,27613
axt_analyzer_eco1,wire_length_um,2.57605e+06
axt_analyzer_r2,bench_frame_cycles,1024
axt_analyzer_r2,bench_power_window_end_ns,526653
axt_analyzer_r2,bench_power_window_start_ns,517634
axt_analyzer_r2,bench_result_latency_cycles,15
axt_analyzer_r2,cell_area_um2,787500
axt_analyzer_r2,core_area_um2,4.43651e+06
axt_analyzer_r2,die_area_um2,4.7104e+06
axt_analyzer_r2,excepted_endpoints,686
axt_analyzer_r2,exceptions,16
axt_analyzer_r2,hold_slack_ns,0.096976
axt_analyzer_r2,max_delays_ns,8.695
axt_analyzer_r2,period_ns,8.695
axt_analyzer_r2,power_mw,90.0397
axt_analyzer_r2,setup_slack_ns,0.75872
axt_analyzer_r2,synth_cells,37776
axt_analyzer_r2,timed_endpoints,27613
axt_analyzer_r2,wire_length_um,2.56282e+06
axt_analyzer_r3,bench_frame_cycles,1024
axt_analyzer_r3,bench_power_window_end_ns,526653
axt_analyzer_r3,bench_power_window_start_ns,517634
axt_analyzer_r3,bench_result_latency_cycles,15
axt_analyzer_r3,cell_area_um2,813956
axt_analyzer_r3,core_area_um2,4.43651e+06
axt_analyzer_r3,die_area_um2,4.7104e+06
axt_analyzer_r3,excepted_endpoints,6924
axt_analyzer_r3,exceptions,13
axt_analyzer_r3,hold_slack_ns,0.06764
axt_analyzer_r3,max_delays_ns,13.045
axt_analyzer_r3,period_ns,8.695
axt_analyzer_r3,power_mw,90.2196
axt_analyzer_r3,setup_slack_ns,0.662031
axt_analyzer_r3,synth_cells,40210
axt_analyzer_r3,timed_endpoints,34769
axt_analyzer_r3,wire_length_um,2.65994e+06
