source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/reports.tcl
set started [clock milliseconds]

# hold on extracted wires
# The wire estimate of the global routes reads port input paths up to 11 ps
# better for hold than extraction. The routed design is timed again here on
# its own extracted parasitics, with the constraints read after them as
# sign-off reads them, and the ends still short of the margin are repaired.
read_db $build_dir/route.odb
stage_parasitics
read_spef $build_dir/route.spef
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
stage_dont_use
unset_dont_use $::env(HOLD_CELLS)

set worst [sta::worst_slack -min]
puts [format "hold before repair %.1f ps" $worst]
if {$worst < $::env(ECO_HOLD_MARGIN)} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ROUTE_HOLD_ARGS)
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route \
    -output_drc $build_dir/reports/eco.drc.rpt \
    -or_seed 1 \
    -droute_end_iter 64
  set report [open $build_dir/reports/eco.drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
} else {
  set violations 0
}
report_elapsed eco $started

write_db $build_dir/eco.odb
puts "router violations $violations"
if {$violations} {
  error "the route is not clean, see $build_dir/reports/eco.drc.rpt"
}
