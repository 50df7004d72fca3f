source [file join [file dirname [info script]] backend.tcl]
set out_dir $::env(SPARE_OUT)
file mkdir $out_dir
set part $::env(SPARE_PART)

# the unit of an endpoint: the lanes, the zoom engine's own logic and the
# other blocks of the core, the memories apart from their wrappers, and the
# first level elsewhere
proc spare_unit {name} {
  if {[string match spare_* $name]} { return spares }
  if {[regexp {^(u_core\.u_zoom\.g_lane\[\d+\])\.} $name - unit]} { return $unit }
  if {[regexp {^(u_core\.u_\w+)\.} $name - unit]} { return $unit }
  if {[regexp {^u_(echo|res)\d+\.u_mem$} $name - kind]} { return "u_${kind}*.u_mem" }
  if {[regexp {^u_(echo|res)\d+\.} $name - kind]} { return "u_${kind}* wrappers" }
  if {[regexp {^(u_\w+)\.} $name - unit]} { return $unit }
  if {[regexp {^u_core\.} $name]} { return u_core }
  return top
}

proc spare_keep {worst_var key slack endpoint} {
  upvar $worst_var worst
  if {$slack > 1e20} return
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $endpoint]
  }
}

if {$part eq "units"} {
  read_db $::env(SPARE_DB)
  read_spef $::env(SPARE_SPEF)
  read_constraints

  # registers by their clock, the memories' inputs on clk, and the outputs
  set worst {}
  set members {}
  foreach clock {clk cfg_clk} {
    foreach pin [all_registers -clock $clock -data_pins] {
      set name [get_full_name $pin]
      set cell [get_full_name [$pin instance]]
      set key [list [spare_unit $cell] $clock]
      dict set members $key $cell 1
      spare_keep worst $key [get_property $pin slack_max] $name
    }
  }
  foreach pin [get_pins -quiet {u_echo*.u_mem/* u_res*.u_mem/*}] {
    if {[get_property $pin direction] ne "input" || [get_name $pin] eq "clk"} continue
    set cell [get_full_name [$pin instance]]
    set key [list [spare_unit $cell] clk]
    dict set members $key $cell 1
    spare_keep worst $key [get_property $pin slack_max] [get_full_name $pin]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner slow \
      -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_name [get_property $path endpoint_clock]]
    set key [list outputs $clock]
    dict set members $key [get_full_name [get_property $path endpoint]] 1
    spare_keep worst $key [get_property $path slack] [get_full_name [get_property $path endpoint]]
  }

  # slews and drive strengths on the worst paths, for the cost's driver
  set slews {}
  set strengths {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input"} {
        lappend slews [get_property $pin slew_max]
      } elseif {[regexp {x(\d+p?\d*)_ASAP7} [get_property [$pin instance] ref_name] - strength]} {
        dict incr strengths x$strength
      }
    }
  }
  set slews [lsort -real $slews]
  set out [open $out_dir/paths.txt w]
  puts $out [format "input slew on the 200 worst paths: median %.1f ps, quartiles %.1f and %.1f ps, of %d pins" \
    [lindex $slews [expr {[llength $slews] / 2}]] [lindex $slews [expr {[llength $slews] / 4}]] \
    [lindex $slews [expr {3 * [llength $slews] / 4}]] [llength $slews]]
  puts $out "drive strength of the stages: [lsort -stride 2 -index 1 -integer -decreasing $strengths]"
  close $out

  set out [open $out_dir/units.txt w]
  puts $out [format "# %s, setup at SS, worst slack %.1f ps" $::env(SPARE_DB) [sta::worst_slack -max]]
  puts $out [format "%-24s %-8s %9s %10s  %s" unit clock registers slack_ps endpoint]
  foreach key [lsort -index 0 [dict keys $worst]] {
    lassign [dict get $worst $key] slack endpoint
    puts $out [format "%-24s %-8s %9d %10.1f  %s" {*}$key [dict size [dict get $members $key]] $slack $endpoint]
  }
  close $out
  exit
}

# The cost of one spare is taken on a small netlist in which a flip-flop
# drives a NAND2x1, whose net runs to a capture flip-flop and a second gate
# input. One copy is wired directly. In every other copy the net runs out to
# a spare gate half the detour away and back. The cost is the slack lost
# against the direct copy, with the wires estimated from the placement and
# the derate of the constraints.
set detours {0 17.28 34.56 45.47 48.67}
set kinds {
  inv  INVx2_ASAP7_75t_L
  buf  BUFx2_ASAP7_75t_L
  nand NAND2x1_ASAP7_75t_L
  nor  NOR2x1_ASAP7_75t_L
  aoi  AOI22x1_ASAP7_75t_L
  oai  OAI22x1_ASAP7_75t_L
  xor  XOR2x1_ASAP7_75t_L
  xnor XNOR2x1_ASAP7_75t_L
  ao   AO22x1_ASAP7_75t_L
  hb   HB1xp67_ASAP7_75t_L
}
set flop DFFHQNx1_ASAP7_75t_L
# another driver for comparison can be given in SPARE_DRIVER
set driver NAND2x1_ASAP7_75t_L
if {[info exists ::env(SPARE_DRIVER)] && $::env(SPARE_DRIVER) ne ""} {
  set driver $::env(SPARE_DRIVER)
}

proc spare_inputs {master} {
  set pins {}
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
  }
  return $pins
}

# copies: name kind master pin detour
set copies [list [list direct - - - 0]]
foreach {kind master} $kinds {
  foreach pin [spare_inputs $master] {
    foreach detour $detours {
      lappend copies [list ${kind}_${pin}_[string map {. p} $detour] $kind $master $pin $detour]
    }
  }
}

# netlist
set netlist $out_dir/spare_probe.v
set file [open $netlist w]
puts $file "module spare_probe (clk);\n  input clk;"
foreach copy $copies {
  lassign $copy name kind master pin
  foreach net {launch side drive load} { puts $file "  wire ${name}_$net;" }
  puts $file "  $flop ${name}_launch (.CLK(clk), .D(${name}_launch), .QN(${name}_launch));"
  puts $file "  $flop ${name}_side (.CLK(clk), .D(${name}_side), .QN(${name}_side));"
  set connections {}
  foreach input [spare_inputs $driver] {
    lappend connections ".$input\([expr {$input eq "A" ? "${name}_launch" : "${name}_side"}])"
  }
  puts $file "  $driver ${name}_driver ([join $connections {, }], .Y(${name}_drive));"
  if {$kind eq "-"} {
    puts $file "  assign ${name}_load = ${name}_drive;"
  } else {
    set connections {}
    foreach input [spare_inputs $master] {
      lappend connections ".$input\([expr {$input eq $pin ? "${name}_drive" : "${name}_side"}])"
    }
    lappend connections ".Y(${name}_load)"
    puts $file "  $master ${name}_spare ([join $connections {, }]);"
  }
  puts $file "  $flop ${name}_capture (.CLK(clk), .D(${name}_load), .QN());"
  puts $file "  NAND2x1_ASAP7_75t_L ${name}_fanout (.A(${name}_load), .B(${name}_side), .Y());"
}
puts $file "endmodule"
close $file

read_verilog $netlist
link_design spare_probe
initialize_floorplan -die_area {0 0 60 300} -core_area {1 1 59 299} -site asap7sc7p5t

# placement: driver and loads stacked at x0, the spare half the detour east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc spare_put {name x y} {
  set inst [$::block findInst $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}
set x0 6.0
set y 2.16
foreach copy $copies {
  lassign $copy name kind master pin detour
  spare_put ${name}_launch [expr {$x0 - 3.0}] $y
  spare_put ${name}_driver $x0 $y
  spare_put ${name}_capture $x0 [expr {$y + 0.27}]
  spare_put ${name}_fanout [expr {$x0 - 0.5}] [expr {$y + 0.27}]
  if {$kind ne "-"} {
    spare_put ${name}_spare [expr {$x0 + 0.5 + $detour / 2.0}] $y
    spare_put ${name}_side [expr {$x0 + 0.5 + $detour / 2.0}] [expr {$y + 0.54}]
  } else {
    spare_put ${name}_side [expr {$x0 + 0.5}] [expr {$y + 0.54}]
  }
  set y [expr {$y + 1.08}]
}

# the clock is ideal, so the slack of each capture differs only by its path
if {[info exists ::env(RDR_GRADE)] && $::env(RDR_GRADE) eq "1250"} {
  set period 800
} else {
  set period 889
}
create_clock -name clk -period $period [get_ports clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
stage_parasitics
estimate_parasitics -placement

# The side inputs come from a second flip-flop whose wire spans the detour,
# so every path is taken from the launch flip-flop to keep its load out.
proc spare_slack {name through} {
  set paths [find_timing_paths -from [get_cells ${name}_launch] -through [get_pins $through] \
    -to [get_pins ${name}_capture/D] \
    -path_delay max -corner slow -group_path_count 1]
  if {![llength $paths]} { error "spare_cost: no path through $through" }
  return [lindex $paths 0]
}
set direct [get_property [spare_slack direct direct_driver/Y] slack]

set worst_pin {}
set out [open $out_dir/cost.txt w]
puts $out "# clk $period ps, SS, derate 1.05 late, wires from the placement estimate; driver $driver, load $flop D and NAND2x1 A"
puts $out [format "%-6s %-20s %-4s %9s %12s %12s %9s" kind master pin detour_um input_slew_ps gate_delay_ps cost_ps]
foreach copy [lrange $copies 1 end] {
  lassign $copy name kind master pin detour
  set path [spare_slack $name ${name}_spare/$pin]
  set arrivals {}
  foreach point [get_property $path points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set input [get_pins ${name}_spare/$pin]
  set delay [expr {[dict get $arrivals ${name}_spare/Y] - [dict get $arrivals ${name}_spare/$pin]}]
  set cost [expr {$direct - [get_property $path slack]}]
  puts $out [format "%-6s %-20s %-4s %9.2f %12.1f %12.1f %9.1f" $kind $master $pin $detour \
    [get_property $input slew_max] $delay $cost]
  set key [list $kind $master $detour]
  if {![dict exists $worst_pin $key] || $cost > [lindex [dict get $worst_pin $key] 0]} {
    dict set worst_pin $key [list $cost $pin [get_property $input slew_max] $delay]
  }
}
close $out

# the slowest input of each kind
set out [open $out_dir/cost_by_kind.txt w]
puts $out [format "%-6s %-20s %9s %-4s %12s %12s %9s" kind master detour_um pin input_slew_ps gate_delay_ps cost_ps]
dict for {key value} $worst_pin {
  lassign $key kind master detour
  lassign $value cost pin slew delay
  puts $out [format "%-6s %-20s %9.2f %-4s %12.1f %12.1f %9.1f" $kind $master $detour $pin $slew $delay $cost]
}
close $out
