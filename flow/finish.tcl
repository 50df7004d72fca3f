source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/reports.tcl
source $flow_dir/checks.tcl
set started [clock milliseconds]

read_db $build_dir/eco.odb

# fill
# Fill cells only: decap cells placed after routing can break spacing to the
# wires. The taps stay where the floorplan put them.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement
check_supplies final
report_elapsed fill $started

# the database and DEF go out before extraction, which drops the router's patches
save_stage final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
stage_parasitics
read_spef $build_dir/final.spef
read_constraints
write_sdc $build_dir/final.sdc
report_stage final
set summary [open $build_dir/reports/final.corners.txt w]
foreach corner $corners {
  foreach {side key} {max setup min hold} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts $summary [format "%-5s %-6s wns_ps %8.1f" $corner $key $worst]
  }
}
close $summary
puts [read [set handle [open $build_dir/reports/final.corners.txt]]]
close $handle
report_elapsed finish $started
