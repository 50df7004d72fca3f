name,figure,value
rdr,bench_cycles_per_detection,17690
rdr,cell_area_um2,7583.9
rdr,core_area_um2,26901.8
rdr,die_area_um2,28366.8
rdr,excepted_endpoints,3434
rdr,exceptions,12
rdr,hold_slack_ns,0.005798
rdr,max_delays_ns,15.889
rdr,period_ns,0.889
rdr,power_mw,65.6946
rdr,setup_slack_ns,0.018727
rdr,synth_cells,44439
rdr,timed_endpoints,39064
rdr,wire_length_um,335600
rdr_1250,bench_cycles_per_detection,17690
rdr_1250,cell_area_um2,7701.11
rdr_1250,core_area_um2,26901.8
rdr_1250,die_area_um2,28366.8
rdr_1250,excepted_endpoints,3430
rdr_1250,exceptions,12
rdr_1250,hold_slack_ns,0.003869
rdr_1250,max_delays_ns,15.8
rdr_1250,period_ns,0.8
rdr_1250,power_mw,73.1083
rdr_1250,setup_slack_ns,0.018575
rdr_1250,synth_cells,45892
rdr_1250,timed_endpoints,39062
rdr_1250,wire_length_um,341942
