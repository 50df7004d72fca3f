# worst setup slack at SS of the echo read (memory to the core's read
# register), the sample broadcast (that register to the lanes) and the
# residual read, and worst hold slack at FF of the fronthaul inputs and the
# memory inputs, on a routed layout and the router's extraction, or after the
# clock tree on the placement estimate (KEY_DB)
source [file join [file dirname [info script]] backend.tcl]

# after the clock tree, wires come from the placement estimate
if {[info exists ::env(KEY_DB)] && $::env(KEY_DB) ne ""} {
  read_db $::env(KEY_DB)
  stage_parasitics
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  estimate_parasitics -placement
} else {
  read_db $::env(KEY_BUILD)/final.odb
  read_spef $::env(KEY_BUILD)/final.spef
}
read_constraints

set memories [get_cells -quiet {u_echo*.u_mem u_res*.u_mem}]
set groups [list \
  "echo read" max slow -from [get_cells -quiet u_echo*.u_mem] -to [get_cells -quiet u_core.echo_data*] \
  "sample broadcast" max slow -from [get_cells -quiet u_core.echo_data*] -to [get_cells -quiet u_core.u_zoom.g_lane*] \
  "residual read" max slow -from [get_cells -quiet u_res*.u_mem] -to [get_cells -quiet u_core.*] \
  "fh_in hold" min fast -from [get_ports -quiet fh_in_*] -to [all_registers] \
  "memory input hold" min fast -from [all_registers] -to $memories]
set out [open $::env(KEY_PATHS_OUT) w]
foreach {name side corner from_key from to_key to} $groups {
  if {![llength $from] || ![llength $to]} {
    error "key_paths: no cells for $name"
  }
  set paths [find_timing_paths $from_key $from $to_key $to -path_delay $side -corner $corner \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "key_paths: no path for $name"
  }
  set path [lindex $paths 0]
  puts $out [format "%-18s %s %-4s %8.1f ps  %s -> %s" $name [dict get {slow SS fast FF} $corner] \
    [dict get {max setup min hold} $side] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
