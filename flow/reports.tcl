# slack by unit: an endpoint belongs to the first level of its name, or to the
# second below u_core
proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} { return top }
  if {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} { return [join [lrange $parts 0 1] .] }
  return [lindex $parts 0]
}

proc dict_or_zero {values key} {
  if {[dict exists $values $key]} { return [dict get $values $key] }
  return 0
}

proc report_units {file} {
  set worst {}
  set total {}
  set count {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack > 1e20} continue
    set unit [unit_of [get_full_name [$pin instance]]]
    dict incr count $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} { dict set worst $unit $slack }
    if {$slack < 0} { dict set total $unit [expr {[dict_or_zero $total $unit] + $slack}] }
  }
  foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {$slack > 1e20} continue
    dict incr count ports
    if {![dict exists $worst ports] || $slack < [dict get $worst ports]} { dict set worst ports $slack }
    if {$slack < 0} { dict set total ports [expr {[dict_or_zero $total ports] + $slack}] }
  }
  set out [open $file w]
  puts $out [format "%-28s %8s %10s %10s" unit endpoints wns_ps tns_ps]
  foreach unit [lsort [dict keys $worst]] {
    puts $out [format "%-28s %8d %10.1f %10.1f" $unit [dict get $count $unit] \
      [dict get $worst $unit] [dict_or_zero $total $unit]]
  }
  close $out
}

proc report_stage {name} {
  set dir $::build_dir/reports
  file mkdir $dir
  report_units $dir/$name.units.txt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $dir/$name.setup.txt
  report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 1 > $dir/$name.ends.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/$name.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$name.drv.txt
  set summary [open $dir/$name.summary.txt w]
  puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
  set cells 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.1f $area]"
  puts $summary "utilization [format %.4f [rsz::utilization]]"
  close $summary
}
