source [file join [file dirname [info script]] backend.tcl]

read_db $build_dir/final.odb
set views $::env(VIEWS)
file mkdir $views

if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/rdr.lef
  exit
}

# A timing view at one corner, on the parasitics of one extraction
# (VIEW_SPEF). VIEW_PART model writes the model as the writer makes it;
# VIEW_PART terms times the block flat, with its full constraints, for the
# terms that scripts/adjust_model.py folds into that model afterwards.
set corner $::env(VIEW)
stage_parasitics
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

if {$::env(VIEW_PART) eq "model"} {
  # The view's SDC has no driving cells: a driver on the clock ports would be
  # counted into every arc of the model.
  read_sdc $::env(VIEW_SDC)
  report_clock_latency
  write_timing_model -corner $corner -library_name rdr_$corner -cell_name rdr $::env(VIEW_OUT)
  exit
}

# The block's constraints count each port budget from the reference register
# of the port's clock: its late arrival where data come in, its early arrival
# where they go out. The model counts from the clock pin, and a parent counts
# from the clock's mean arrival at the block's registers, derated. The terms
# are that register's arrivals and the mean, with the driving cells that the
# block's own timing puts on its clock ports.
read_sdc $::env(SDC_FILE)

proc rise_arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "views: no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

set entries {}
foreach clock {clk cfg_clk} {
  set reference [at_mean_arrival $clock]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    error "views: $clock has no reference register ($reference)"
  }
  set pin [lindex $reference [expr {$at + 1}]]
  lassign [rise_arrival $clock $pin] early late
  set mean [mean_clock_arrival $clock]
  lappend entries [format {    %s: {"reference": %s, "early_ps": %.4f, "late_ps": %.4f, "mean_ps": %.4f}} \
    [json_string $clock] [json_string [get_full_name $pin]] $early $late $mean]
  puts [format "views: %s reference %s, early %.2f ps, late %.2f ps, mean %.2f ps" \
    $clock [get_full_name $pin] $early $late $mean]
}

# A clock-to-output arc is scaled by one derate only if no memory, which
# takes a derate of its own, launches an output.
set memories {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set inst [$pin instance]
  if {$inst ne "NULL" && [get_property $inst is_macro]} {
    lappend memories [json_string [get_full_name $pin]]
  }
}

# The setup and hold constraint of each input port as flat timing gives it,
# counted as the writer counts its own: from the port's arrival, after its
# driving cell, to the capturing clock pin, against the clock port's arrival,
# with the library's check and without the uncertainty, which the parent
# applies. The writer carries one slew a pin, the larger of rise and fall,
# so its constraint departs from flat timing where a path's two slews differ;
# scripts/adjust_model.py takes each constraint at these two slews from the
# writer's table and folds in the difference.
set point_line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$}
set value_line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*\S)\s*$}
proc port_check {port side edge} {
  global point_line value_line
  with_output_to_variable text {
    report_checks -${edge}_from $port -path_delay $side -format full_clock_expanded -fields {slew} -digits 6
  }
  set at [string first "data arrival time" $text]
  if {$at < 0} { return {} }
  set name [get_full_name $port]
  set pin_time ""
  set end_time ""
  foreach line [split [string range $text 0 $at] \n] {
    if {[regexp $point_line $line -> slew incr time dir point kind]} {
      if {$point eq $name && $kind eq "in"} {
        set pin_time $time
        set pin_slew $slew
      }
      set end_time $time
    } elseif {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+output external delay} $line]} {
      return {}
    }
  }
  set clock ""
  set clock_time ""
  set register_time ""
  set check ""
  foreach line [split [string range $text $at end] \n] {
    if {$clock eq "" && [regexp {clock (\S+) \((rise|fall) edge\)} $line -> clock clock_edge]} continue
    if {[regexp $point_line $line -> slew incr time dir point kind]} {
      if {$clock_time eq "" && $kind eq "in"} {
        set clock_time $time
        set clock_slew $slew
      } elseif {$clock_time ne ""} {
        set register_time $time
      }
    } elseif {[regexp $value_line $line -> incr time what]} {
      if {$what in {"library setup time" "library hold time"}} { set check $incr }
    }
  }
  if {$pin_time eq "" || $clock eq "" || $clock_edge ne "rise" || $clock_time eq "" || $register_time eq "" || $check eq ""} {
    return {}
  }
  set data [expr {$end_time - $pin_time}]
  set latency [expr {$register_time - $clock_time}]
  if {$side eq "max"} {
    set constraint [expr {$data - $check - $latency}]
  } else {
    set constraint [expr {$latency + $check - $data}]
  }
  return [list $clock $constraint $clock_slew $pin_slew]
}

set inputs {}
set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set checks {}
  foreach {side kind} {max setup_rising min hold_rising} {
    foreach edge {rise fall} {
      set found [port_check $port $side $edge]
      if {![llength $found]} continue
      lassign $found clock constraint clock_slew data_slew
      lappend checks [format {"%s %s_constraint": {"clock": %s, "constraint_ps": %.4f, "clock_slew_ps": %.4f, "data_slew_ps": %.4f}} \
        $kind $edge [json_string $clock] $constraint $clock_slew $data_slew]
    }
  }
  if {[llength $checks]} {
    lappend inputs "    [json_string $name]: \{[join $checks {, }]\}"
  }
}
puts "views: flat constraints of [llength $inputs] input ports"

set out [open $::env(VIEW_OUT) w]
puts $out "\{\n  \"corner\": [json_string $corner],\n  \"spef\": [json_string $::env(VIEW_SPEF)],"
puts $out "  \"memories_to_outputs\": \[[join $memories {, }]\],"
puts $out "  \"clocks\": \{\n[join $entries ",\n"]\n  \},"
puts $out "  \"inputs\": \{\n[join $inputs ",\n"]\n  \}\n\}"
close $out
