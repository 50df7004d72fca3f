source [file join [file dirname [info script]] backend.tcl]
set out_file $::env(TIMING_OUT)
set side $::env(TIMING_SIDE)
file mkdir [file dirname $out_file]

read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
read_constraints
set block [ord::get_db_block]

proc only_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} { error "stop timing: [llength $cells] cells match $pattern" }
  return [get_full_name $cells]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# endpoints of the change
set hold [only_cell {u_regs.hold$*}]
set endpoints [list hold $hold/D]
foreach bit {1 9} {
  lappend endpoints read_hold\[$bit\] [only_cell "u_cfg_port.read_hold\\\[$bit\\\]\$*"]/D
}

# on the ECO's layout, the spare that became SAT_STOP
if {[info exists ::env(TIMING_FLOP)] && $::env(TIMING_FLOP) ne ""} {
  lappend endpoints sat_stop $::env(TIMING_FLOP)/D
}

# write-select sources, by the registers that launch them
set sources {
  field    {u_regs.field*}
  op_write {u_regs.op_write$*}
  wdata1   {u_regs.op_wdata\[1\]$*}
  perform  {u_regs.busy$* u_regs.decoded$* u_regs.held$* u_regs.quiet* u_regs.status\[0\]$*
            u_cfg_port.cross_ack$* u_cfg_port.u_req_sync.q*}
  reset    {u_rst_sync.stage*}
}
set source_pins {}
foreach {group patterns} $sources {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      lappend pins [get_pins [get_full_name $cell]/CLK]
    }
  }
  if {![llength $pins]} { error "stop timing: no register of source $group" }
  dict set source_pins $group $pins
}

# spare flip-flops nearest the register block
set xs 0
set ys 0
set count 0
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]]} continue
  lassign [centre $inst] x y
  set xs [expr {$xs + $x}]
  set ys [expr {$ys + $y}]
  incr count
}
set middle [list [expr {$xs / $count}] [expr {$ys / $count}]]
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_x\d+y\d+_ff\d+$} [$inst getName]]} continue
  lassign [centre $inst] x y
  lappend spares [list [$inst getName] [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]]
}
set spares [lrange [lsort -real -index 1 $spares] 0 [expr {$::env(TIMING_SPARES) - 1}]]
if {[info exists ::env(TIMING_FLOP)] && $::env(TIMING_FLOP) ne ""} { set spares {} }

proc worst_slack {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay $::side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  get_property [lindex $paths 0] slack
}

proc endpoint_row {label pin_name} {
  set pin [get_pins $pin_name]
  set row {}
  foreach {group pins} $::source_pins {
    set slack [worst_slack $pins $pin]
    lappend row "$group [expr {$slack eq "" ? "-" : [format %.1f $slack]}]"
  }
  format "%-32s %9.1f %9.1f %9.1f %s" $label [get_property $pin slack_$::side] \
    [get_property $pin arrival_$::side] [get_property $pin required_$::side] [join $row ", "]
}

set out [open $out_file w]
puts $out [format "%-32s %9s %9s %9s %s" endpoint slack_ps arrival required "worst slack from sources (ps)"]
foreach {label pin_name} $endpoints {
  puts $out [endpoint_row $label $pin_name]
}

# A spare's D is tied low and has no path. Each nearest spare takes the
# net of HOLD's D once the other endpoints are timed, so that it is timed on
# the write select's path as HOLD is. The net's parasitics lack the new pin,
# so the timer estimates its wires from then on.
set hold_net [[[$block findInst $hold] findITerm D] getNet]
foreach spare $spares {
  lassign $spare name gap
  set inst [$block findInst $name]
  set pin [$inst findITerm D]
  set tie [$pin getNet]
  set held [list [$inst isDoNotTouch] [$tie isDoNotTouch]]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  $pin disconnect
  $pin connect $hold_net
  $inst setDoNotTouch [lindex $held 0]
  $tie setDoNotTouch [lindex $held 1]
}
foreach spare $spares {
  lassign $spare name gap
  puts $out [endpoint_row [format "%s (%.1f um)" $name [expr {$gap / 1000.0}]] $name/D]
}

# latest output of each source at SS, earliest at FF, for those that
# reach no endpoint yet
foreach {group pins} $source_pins {
  set arrivals {}
  foreach pin $pins {
    set cell [get_full_name [$pin instance]]
    foreach output [get_pins -quiet $cell/QN] {
      lappend arrivals [get_property $output arrival_$side]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts $out [format "source %-9s %s output %.1f ps" $group [expr {$side eq "max" ? "latest" : "earliest"}] \
    [lindex $arrivals [expr {$side eq "max" ? "end" : 0}]]]
}
close $out
