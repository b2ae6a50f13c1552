name,figure,value
row,bench_mbist_end_ns,7459.1
row,bench_mbist_start_ns,3087.7
row,bench_ring_output_flits_per_cycle,1
row,bench_uniform_traffic_end_ns,6015.4
row,bench_uniform_traffic_start_ns,3186.4
row,cell_area_um2,2417.68
row,core_area_um2,99629
row,die_area_um2,99792
row,excepted_endpoints,3012
row,exceptions,12
row,hold_slack_ns,0.002373
row,max_delays_ns,4.943
row,period_ns,0.943
row,power_mw,189.015
row,setup_slack_ns,0.002153
row,synth_cells,8427
row,timed_endpoints,63123
row,wire_length_um,270707
stop,bench_mbist_end_ns,7459.1
stop,bench_mbist_start_ns,3087.7
stop,bench_ring_output_flits_per_cycle,1
stop,bench_uniform_traffic_end_ns,6015.4
stop,bench_uniform_traffic_start_ns,3186.4
stop,cell_area_um2,2763.45
stop,core_area_um2,9216.63
stop,die_area_um2,9440.64
stop,excepted_endpoints,0
stop,exceptions,8
stop,hold_slack_ns,0.005511
stop,period_ns,0.943
stop,power_mw,23.0331
stop,setup_slack_ns,0.026871
stop,synth_cells,11321
stop,timed_endpoints,42068
stop,wire_length_um,183501
