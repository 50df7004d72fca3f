# setup slack at SS of the endpoints listed in ENDPOINTS_IN, on the layout in
# FLOW_BUILD by the router's extraction and by sign-off's (ENDPOINTS_SPEF)
source [file join [file dirname [info script]] backend.tcl]
read_db $build_dir/final.odb

set names {}
set handle [open $::env(ENDPOINTS_IN)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $handle

set results {}
foreach {extraction spef} [list router $build_dir/final.spef signoff $::env(ENDPOINTS_SPEF)] {
  read_spef $spef
  read_constraints
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "endpoint_slack: no pin $name"
    }
    dict set results $name $extraction [get_property $pin slack_max]
  }
}

set out [open $::env(ENDPOINTS_OUT) w]
foreach name $names {
  puts $out [format "%-60s router %8.2f signoff %8.2f" $name \
    [dict get $results $name router] [dict get $results $name signoff]]
}
close $out
