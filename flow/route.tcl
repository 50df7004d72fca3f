source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/reports.tcl
set started [clock milliseconds]

read_db $build_dir/cts.odb
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
stage_parasitics
estimate_parasitics -placement
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
stage_dont_use
unset_dont_use $::env(HOLD_CELLS)
file mkdir $build_dir/reports

# global route
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $build_dir/reports/route.congestion.rpt
report_elapsed global_route $started
estimate_parasitics -global_routing
report_stage global_route

# repair on the global routes
global_route -start_incremental
repair_limits
repair_setup $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) {*}$::env(ROUTE_HOLD_ARGS)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route.congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired
report_elapsed global_route_repair $started
write_db $build_dir/global_route.odb

# detailed route
detailed_route \
  -output_drc $build_dir/reports/route.drc.rpt \
  -or_seed 1 \
  -droute_end_iter 64
report_elapsed detailed_route $started
set report [open $build_dir/reports/route.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

save_stage route
puts "router violations $violations"
if {$violations} {
  error "the route is not clean, see $build_dir/reports/route.drc.rpt"
}

# parasitics for the hold check, after the database is saved
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
report_elapsed route $started
