# global route of the placed design, for its congestion; the result is not kept
source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(THREADS)
read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
stage_parasitics
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/place.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
