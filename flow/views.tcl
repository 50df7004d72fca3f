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

set out [open $::env(VIEW_OUT) w]
puts $out "\{\n  \"corner\": [json_string $corner],\n  \"spef\": [json_string $::env(VIEW_SPEF)],"
puts $out "  \"memories_to_outputs\": \[[join $memories {, }]\],"
puts $out "  \"clocks\": \{\n[join $entries ",\n"]\n  \}\n\}"
close $out
