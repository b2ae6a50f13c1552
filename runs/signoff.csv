name,figure,value
row,bench_mbist_end_ns,7459.1
row,bench_mbist_start_ns,3087.7
row,bench_ring_output_flits_per_cycle,1
row,bench_uniform_traffic_end_ns,6015.4
row,bench_uniform_traffic_start_ns,3186.4
row,cell_area_um2,2765.69
row,core_area_um2,98381.6
row,die_area_um2,98381.6
row,excepted_endpoints,6268
row,exceptions,13
row,hold_slack_ns,0.013643
row,max_delays_ns,4.943
row,period_ns,0.943
row,power_mw,169.757
row,setup_slack_ns,0.04522
row,synth_cells,9199
row,timed_endpoints,59719
row,wire_length_um,271613
stop,bench_mbist_end_ns,7459.1
stop,bench_mbist_start_ns,3087.7
stop,bench_ring_output_flits_per_cycle,1
stop,bench_uniform_traffic_end_ns,6015.4
stop,bench_uniform_traffic_start_ns,3186.4
stop,cell_area_um2,2970.94
stop,core_area_um2,9406.43
stop,die_area_um2,9629.8
stop,excepted_endpoints,0
stop,exceptions,9
stop,hold_slack_ns,0.013548
stop,period_ns,0.943
stop,power_mw,20.2145
stop,setup_slack_ns,0.045809
stop,synth_cells,15528
stop,timed_endpoints,38243
stop,wire_length_um,194643
