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
