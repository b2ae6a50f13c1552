name,figure,value
row,bench_mbist_end_ns,7459.1
row,bench_mbist_start_ns,3087.7
row,bench_ring_output_flits_per_cycle,1
row,bench_uniform_traffic_end_ns,6015.4
row,bench_uniform_traffic_start_ns,3186.4
row,cell_area_um2,2761.98
row,core_area_um2,100439
row,die_area_um2,100440
row,excepted_endpoints,5052
row,exceptions,12
row,hold_slack_ns,0.010118
row,max_delays_ns,4.943
row,period_ns,0.943
row,power_mw,224.435
row,setup_slack_ns,0.055369
row,synth_cells,9207
row,timed_endpoints,62792
row,wire_length_um,260828
row_rev2,bench_mbist_end_ns,7459.1
row_rev2,bench_mbist_start_ns,3087.7
row_rev2,bench_ring_output_flits_per_cycle,1
row_rev2,bench_uniform_traffic_end_ns,6015.4
row_rev2,bench_uniform_traffic_start_ns,3186.4
row_rev2,cell_area_um2,2761.98
row_rev2,core_area_um2,100439
row_rev2,die_area_um2,100440
row_rev2,excepted_endpoints,5052
row_rev2,exceptions,12
row_rev2,hold_slack_ns,0.010118
row_rev2,max_delays_ns,4.943
row_rev2,period_ns,0.943
row_rev2,power_mw,224.435
row_rev2,setup_slack_ns,0.055369
row_rev2,synth_cells,9207
row_rev2,timed_endpoints,62792
row_rev2,wire_length_um,260957
stop,bench_mbist_end_ns,7459.1
stop,bench_mbist_start_ns,3087.7
stop,bench_ring_output_flits_per_cycle,1
stop,bench_uniform_traffic_end_ns,6015.4
stop,bench_uniform_traffic_start_ns,3186.4
stop,cell_area_um2,2953.27
stop,core_area_um2,9640.38
stop,die_area_um2,9871.39
stop,excepted_endpoints,0
stop,exceptions,8
stop,hold_slack_ns,0.000224
stop,period_ns,0.943
stop,power_mw,27.2335
stop,setup_slack_ns,0.068434
stop,synth_cells,15528
stop,timed_endpoints,42379
stop,wire_length_um,198581
