name,figure,value
rdr,bench_cycles_per_detection,17690
rdr,cell_area_um2,7828.16
rdr,core_area_um2,26901.8
rdr,die_area_um2,28366.8
rdr,excepted_endpoints,3430
rdr,exceptions,12
rdr,hold_slack_ns,0.00583
rdr,max_delays_ns,15.889
rdr,period_ns,0.889
rdr,power_mw,66.0361
rdr,setup_slack_ns,0.042175
rdr,synth_cells,44439
rdr,timed_endpoints,39234
rdr,wire_length_um,341185
rdr-sat,bench_cycles_per_detection,17690
rdr-sat,cell_area_um2,7838.16
rdr-sat,core_area_um2,26901.8
rdr-sat,die_area_um2,28366.8
rdr-sat,excepted_endpoints,3446
rdr-sat,exceptions,12
rdr-sat,hold_slack_ns,0.005728
rdr-sat,max_delays_ns,15.889
rdr-sat,period_ns,0.889
rdr-sat,power_mw,65.9756
rdr-sat,setup_slack_ns,0.034124
rdr-sat,synth_cells,44794
rdr-sat,timed_endpoints,39266
rdr-sat,wire_length_um,342491
rdr-stop,bench_cycles_per_detection,17690
rdr-stop,cell_area_um2,7838.16
rdr-stop,core_area_um2,26901.8
rdr-stop,die_area_um2,28366.8
rdr-stop,excepted_endpoints,3448
rdr-stop,exceptions,12
rdr-stop,hold_slack_ns,0.005728
rdr-stop,max_delays_ns,15.889
rdr-stop,period_ns,0.889
rdr-stop,power_mw,65.9761
rdr-stop,setup_slack_ns,0.034124
rdr-stop,synth_cells,45156
rdr-stop,timed_endpoints,39268
rdr-stop,wire_length_um,342779
rdr_1250,bench_cycles_per_detection,17690
rdr_1250,cell_area_um2,7965.78
rdr_1250,core_area_um2,26901.8
rdr_1250,die_area_um2,28366.8
rdr_1250,excepted_endpoints,3434
rdr_1250,exceptions,12
rdr_1250,hold_slack_ns,0.003869
rdr_1250,max_delays_ns,15.8
rdr_1250,period_ns,0.8
rdr_1250,power_mw,73.7825
rdr_1250,setup_slack_ns,0.051844
rdr_1250,synth_cells,45892
rdr_1250,timed_endpoints,39236
rdr_1250,wire_length_um,344193
rdr_1250-sat,bench_cycles_per_detection,17690
rdr_1250-sat,cell_area_um2,7975.61
rdr_1250-sat,core_area_um2,26901.8
rdr_1250-sat,die_area_um2,28366.8
rdr_1250-sat,excepted_endpoints,3450
rdr_1250-sat,exceptions,12
rdr_1250-sat,hold_slack_ns,0.003911
rdr_1250-sat,max_delays_ns,15.8
rdr_1250-sat,period_ns,0.8
rdr_1250-sat,power_mw,73.7569
rdr_1250-sat,setup_slack_ns,0.051843
rdr_1250-sat,synth_cells,45921
rdr_1250-sat,timed_endpoints,39268
rdr_1250-sat,wire_length_um,345489
rdr_1250-stop,bench_cycles_per_detection,17690
rdr_1250-stop,cell_area_um2,7975.61
rdr_1250-stop,core_area_um2,26901.8
rdr_1250-stop,die_area_um2,28366.8
rdr_1250-stop,excepted_endpoints,3452
rdr_1250-stop,exceptions,12
rdr_1250-stop,hold_slack_ns,0.003911
rdr_1250-stop,max_delays_ns,15.8
rdr_1250-stop,period_ns,0.8
rdr_1250-stop,power_mw,73.7575
rdr_1250-stop,setup_slack_ns,0.014694
rdr_1250-stop,synth_cells,46077
rdr_1250-stop,timed_endpoints,39270
rdr_1250-stop,wire_length_um,345901
rdr_compact,bench_cycles_per_detection,17690
rdr_compact,cell_area_um2,7833.95
rdr_compact,core_area_um2,20407.3
rdr_compact,die_area_um2,21685.7
rdr_compact,excepted_endpoints,3450
rdr_compact,exceptions,12
rdr_compact,hold_slack_ns,0.005563
rdr_compact,max_delays_ns,15.889
rdr_compact,period_ns,0.889
rdr_compact,power_mw,66.4973
rdr_compact,setup_slack_ns,0.016864
rdr_compact,synth_cells,44794
rdr_compact,timed_endpoints,39244
rdr_compact,wire_length_um,346309
rdr_compact-stop,bench_cycles_per_detection,17690
rdr_compact-stop,cell_area_um2,7833.95
rdr_compact-stop,core_area_um2,20407.3
rdr_compact-stop,die_area_um2,21685.7
rdr_compact-stop,excepted_endpoints,3452
rdr_compact-stop,exceptions,12
rdr_compact-stop,hold_slack_ns,0.00474
rdr_compact-stop,max_delays_ns,15.889
rdr_compact-stop,period_ns,0.889
rdr_compact-stop,power_mw,66.4299
rdr_compact-stop,setup_slack_ns,0.016864
rdr_compact-stop,synth_cells,45156
rdr_compact-stop,timed_endpoints,39246
rdr_compact-stop,wire_length_um,346582
rdr_lp,bench_cycles_per_detection,17690
rdr_lp,cell_area_um2,7746.65
rdr_lp,core_area_um2,26901.8
rdr_lp,die_area_um2,28366.8
rdr_lp,excepted_endpoints,3460
rdr_lp,exceptions,12
rdr_lp,hold_slack_ns,0.006241
rdr_lp,max_delays_ns,15.889
rdr_lp,period_ns,0.889
rdr_lp,power_mw,35.0816
rdr_lp,setup_slack_ns,0.026874
rdr_lp,synth_cells,43974
rdr_lp,timed_endpoints,39382
rdr_lp,wire_length_um,332471
