# worst setup slack at SS of the echo read paths (memory to the core's read
# register) and of the sample broadcast (that register to the lanes), on a
# routed layout and the router's extraction
source [file join [file dirname [info script]] backend.tcl]
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
read_constraints

set groups [list \
  "echo read" [get_cells -quiet u_echo*.u_mem] [get_cells -quiet u_core.echo_data*] \
  "sample broadcast" [get_cells -quiet u_core.echo_data*] [get_cells -quiet u_core.u_zoom.g_lane*] \
  "residual read" [get_cells -quiet u_res*.u_mem] [get_cells -quiet u_core.*] ]
set out [open $::env(BROADCAST_OUT) w]
foreach {name from to} $groups {
  if {![llength $from] || ![llength $to]} {
    error "broadcast_slack: no cells for $name"
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "broadcast_slack: no path for $name"
  }
  set path [lindex $paths 0]
  puts $out [format "%-18s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
