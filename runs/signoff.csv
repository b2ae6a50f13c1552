name,figure,value
row,bench_mbist_end_ns,7459.1
row,bench_mbist_start_ns,3087.7
row,bench_ring_output_flits_per_cycle,1
row,bench_uniform_traffic_end_ns,6015.4
row,bench_uniform_traffic_start_ns,3186.4
row,cell_area_um2,2388.2
row,core_area_um2,99629
row,die_area_um2,99792
row,excepted_endpoints,2516
row,exceptions,12
row,hold_slack_ns,0.005412
row,max_delays_ns,4.943
row,period_ns,0.943
row,power_mw,187.967
row,setup_slack_ns,0.068237
row,synth_cells,8651
row,timed_endpoints,63174
row,wire_length_um,268344
row_1200,bench_mbist_end_ns,6859.1
row_1200,bench_mbist_start_ns,2967.7
row_1200,bench_ring_output_flits_per_cycle,1
row_1200,bench_uniform_traffic_end_ns,5421.2
row_1200,bench_uniform_traffic_start_ns,2922.2
row_1200,cell_area_um2,2388.2
row_1200,core_area_um2,99629
row_1200,die_area_um2,99792
row_1200,excepted_endpoints,2516
row_1200,exceptions,12
row_1200,hold_slack_ns,0.005412
row_1200,max_delays_ns,4.833
row_1200,period_ns,0.833
row_1200,power_mw,210.747
row_1200,setup_slack_ns,0.013237
row_1200,synth_cells,8651
row_1200,timed_endpoints,63174
row_1200,wire_length_um,268344
stop,bench_mbist_end_ns,7459.1
stop,bench_mbist_start_ns,3087.7
stop,bench_ring_output_flits_per_cycle,1
stop,bench_uniform_traffic_end_ns,6015.4
stop,bench_uniform_traffic_start_ns,3186.4
stop,cell_area_um2,2772.9
stop,core_area_um2,9216.63
stop,die_area_um2,9440.64
stop,excepted_endpoints,0
stop,exceptions,8
stop,hold_slack_ns,0.006337
stop,period_ns,0.943
stop,power_mw,22.9025
stop,setup_slack_ns,0.069332
stop,synth_cells,11393
stop,timed_endpoints,42071
stop,wire_length_um,185625
stop_1200,bench_mbist_end_ns,6859.1
stop_1200,bench_mbist_start_ns,2967.7
stop_1200,bench_ring_output_flits_per_cycle,1
stop_1200,bench_uniform_traffic_end_ns,5421.2
stop_1200,bench_uniform_traffic_start_ns,2922.2
stop_1200,cell_area_um2,2772.9
stop_1200,core_area_um2,9216.63
stop_1200,die_area_um2,9440.64
stop_1200,excepted_endpoints,0
stop_1200,exceptions,8
stop_1200,hold_slack_ns,0.006337
stop_1200,period_ns,0.833
stop_1200,power_mw,25.6733
stop_1200,setup_slack_ns,0.028273
stop_1200,synth_cells,11393
stop_1200,timed_endpoints,42071
stop_1200,wire_length_um,185625
