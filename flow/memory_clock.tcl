# clock arrival and slew at each memory's clock pin and at its enable
# register, and the worst slack into the memory's inputs, at one corner, on a
# stage's database before routing (placement estimate) or a routed one with
# its extraction
source [file join [file dirname [info script]] backend.tcl]
read_db $::env(CLOCK_DB)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  stage_parasitics
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  estimate_parasitics -placement
}
read_constraints

set corner [lindex $corners 0]
set side [dict get {slow max fast min} $corner]
set out [open $::env(CLOCK_OUT) w]
puts $out "# corner [dict get {slow SS fast FF} $corner], [expr {$side eq "min" ? "hold" : "setup"}] slack into the memory's inputs, times in ps"
puts $out [format "%-14s %9s %9s %8s %9s %8s %9s  %s" memory clock_pin skew_ce_q slew_pin gate_in slew_gate slack_in driver]
foreach memory [get_cells {u_echo*.u_mem u_res*.u_mem}] {
  set name [get_full_name $memory]
  set wrapper [lindex [split $name .] 0]
  set pin [get_pins $name/clk]
  set register [get_pins "$wrapper.ce_q\$_DFF_P_/CLK"]
  set arrival [get_property $pin arrival_${side}_rise]
  set skew [expr {$arrival - [get_property $register arrival_${side}_rise]}]

  # the gate's clock input, where the spin has one
  set gate [get_pins -quiet $wrapper.u_mem_gate.u_icg/CLK]
  if {[llength $gate]} {
    set gate_arrival [format %9.1f [get_property $gate arrival_${side}_rise]]
    set gate_slew [format %8.1f [get_property $gate slew_max]]
  } else {
    set gate_arrival [format %9s -]
    set gate_slew [format %8s -]
  }

  set inputs [get_pins -quiet [lmap term {ce_in we_in addr_in* wd_in*} {expr {"$name/$term"}}]]
  set paths [find_timing_paths -to $inputs -path_delay $side -group_path_count 1 -sort_by_slack]
  set slack [get_property [lindex $paths 0] slack]
  set driver [get_full_name [get_property [lindex $paths 0] startpoint]]
  puts $out [format "%-14s %9.1f %9.1f %8.1f %s %s %9.1f  %s" $name $arrival $skew [get_property $pin slew_max] \
    $gate_arrival $gate_slew $slack $driver]
}
close $out
