source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/scan_lib.tcl
set out_dir $::env(STOP_BUILD)
file mkdir $out_dir/reports
set started [clock milliseconds]

read_db $::env(STOP_START)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# start inventory: every instance, fill included, and the pins of every net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc cell_place {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set start_cells {}
set plain_insts {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_place $inst]
  dict set plain_insts [string map {\\ {}} [$inst getName]] $inst
}
set start_nets {}
set plain_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
  dict set plain_nets [string map {\\ {}} [$net getName]] $net
}
puts "start: [dict size $start_cells] cells, [dict size $start_nets] signal nets"

# timing of the start on its own parasitics, so that the new nets alone are
# estimated from placement
read_spef $::env(STOP_START)/final.spef
read_constraints

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# free spares: gates whose output is open, flip-flops whose D is tied
proc is_spare {inst} {
  regexp {^spare_x\d+y\d+_[a-z]+\d+$} [$inst getName]
}

proc is_tie {net} {
  set driver [net_driver $net]
  expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "QN" && $net ne "NULL"} { return 0 }
    if {[[$iterm getMTerm] getName] eq "D" && ($net eq "NULL" || ![is_tie $net])} { return 0 }
  }
  return 1
}

set free {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [is_free $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# plan of the new logic
set gates {}
set targets {}
set handle [open $out_dir/plan.txt]
foreach line [split [string trim [read $handle]] \n] {
  set words [split $line]
  switch [lindex $words 0] {
    gate {
      lassign $words - name master
      dict set gates $name master $master
      foreach pair [lrange $words 3 end] {
        lassign [split $pair =] pin target
        dict set gates $name pins $pin $target
      }
    }
    flop {
      lassign [split [lindex $words 2] =] pin target
      dict set gates flop master [lindex $words 1]
      dict set gates flop pins $pin $target
    }
    pin {
      set name [lindex $words 1]
      if {![dict exists $plain_insts $name]} { error "stop eco: no cell $name" }
      lassign [split [lindex $words 2] =] pin target
      lappend targets [list [dict get $plain_insts $name] $pin $target]
    }
  }
}
close $handle
puts "plan: [expr {[dict size $gates] - 1}] gates, a flip-flop and [llength $targets] moved pins"

# Of the nets that carry a term, the one whose driver has the most setup
# slack on the start: a new load on a net of a capture's worst path slowed
# the speed grade's read of bit 1 by 165 ps.
set chosen {}
proc layout_net {target} {
  if {[dict exists $::chosen $target]} { return [dict get $::chosen $target] }
  set best ""
  foreach name [split [string range $target 4 end] |] {
    if {![dict exists $::plain_nets $name]} { error "stop eco: no net $name" }
    set net [dict get $::plain_nets $name]
    set driver [net_driver $net]
    set slack [expr {$driver eq "" ? 1e30 : [get_property [sta::db_to_sta_pin $driver] slack_max]}]
    if {$best eq "" || $slack > [lindex $best 1] + 1.0} { set best [list $net $slack] }
  }
  dict set ::chosen $target [lindex $best 0]
  return [lindex $best 0]
}

# places
# Each new cell's place is the mean of the pins that it connects: the
# drivers of its input nets, the loads of its output, and the places of the
# other new cells on new nets, repeated until chains of new cells settle. A
# gate in front of a moved D pin sits between the old D net's driver and
# the flip-flop alone, since those carry the capture's worst path. The
# flip-flop takes its spare first; then the gates in front of moved D pins
# take theirs, the capture with the least setup slack on the start first,
# since a gate that came later could find the near spares of its master
# gone; then each other gate the nearest free spare of its master, the gate
# with the most pins in place first.
set place {}
set taken {}
proc points {name} {
  set points {}
  set last 0
  foreach entry $::targets {
    if {[dict exists $::gates $name pins Y] && [lindex $entry 2] eq [dict get $::gates $name pins Y]} { set last 1 }
  }
  set seen {}
  dict for {pin target} [dict get $::gates $name pins] {
    set output [expr {$pin in {Y QN}}]
    if {$last && !$output && ![string match net:* $target]} continue
    if {$target in $seen} continue
    lappend seen $target
    if {[string match net:* $target]} {
      set net [layout_net $target]
      set driver [net_driver $net]
      if {$driver ne ""} { lappend points [centre [$driver getInst]] }
    } elseif {$target eq "flop:QN"} {
      if {[dict exists $::place flop]} { lappend points [dict get $::place flop] }
    } else {
      dict for {other entry} $::gates {
        if {$other eq $name || ![dict exists $::place $other]} continue
        dict for {other_pin other_target} [dict get $entry pins] {
          if {$other_target eq $target && ($other_pin in {Y QN}) != $output} {
            lappend points [dict get $::place $other]
          }
        }
      }
      foreach entry $::targets {
        lassign $entry inst pin moved
        if {$moved eq $target} { lappend points [centre $inst] }
      }
    }
  }
  if {$name eq "flop"} {
    dict for {other entry} $::gates {
      if {[dict exists $::place $other] && "flop:QN" in [dict values [dict get $entry pins]]} {
        lappend points [dict get $::place $other]
      }
    }
  }
  return $points
}

proc settle {} {
  for {set round 0} {$round < 30} {incr round} {
    dict for {name entry} $::gates {
      if {[dict exists $::taken $name]} continue
      set points [points $name]
      if {![llength $points]} continue
      set xs 0
      set ys 0
      foreach point $points {
        set xs [expr {$xs + [lindex $point 0]}]
        set ys [expr {$ys + [lindex $point 1]}]
      }
      dict set ::place $name [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
    }
  }
}

proc take {name} {
  set master [dict get $::gates $name master]
  set here [dict get $::place $name]
  set best ""
  foreach inst [dict get $::free $master] {
    set gap [distance $here [centre $inst]]
    if {$best eq "" || $gap < [lindex $best 1]} { set best [list $inst $gap] }
  }
  if {$best eq ""} { error "stop eco: no free spare $master for $name" }
  lassign $best inst gap
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
  dict set ::taken $name $inst
  dict set ::place $name [centre $inst]
  puts [format "spare %-4s %-22s %s %.1f um from its place" $name [$inst getName] $master [expr {$gap / double($::dbu)}]]
}

settle
take flop
# the gates in front of moved D pins, the capture with the least setup slack
# on the start first
set last_gates {}
foreach entry $targets {
  lassign $entry inst pin target
  dict for {name gate} $gates {
    if {[dict exists $gate pins Y] && [dict get $gate pins Y] eq $target} {
      lappend last_gates [list $name [get_property [sta::db_to_sta_pin [$inst findITerm $pin]] slack_max]]
    }
  }
}
foreach entry [lsort -real -index 1 $last_gates] {
  settle
  take [lindex $entry 0]
}
while {[dict size $taken] < [dict size $gates]} {
  settle
  set best ""
  dict for {name entry} $gates {
    if {[dict exists $taken $name]} continue
    set count [llength [points $name]]
    if {$best eq "" || $count > [lindex $best 1]} { set best [list $name $count] }
  }
  take [lindex $best 0]
}

# connections
# Spare cells and their tie nets are held, and the database refuses to
# rewire a held object, so each is released for its own change and held
# again after it.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list [$inst isDoNotTouch] [expr {$old ne "NULL" && [$old isDoNotTouch]}]]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  if {$old ne "NULL"} { $old setDoNotTouch [lindex $held 1] }
  $inst setDoNotTouch [lindex $held 0]
}

set new_nets {}
proc new_net {target} {
  if {![dict exists $::new_nets $target]} {
    dict set ::new_nets $target [odb::dbNet_create $::block [string range $target 4 end]]
  }
  dict get $::new_nets $target
}

set flop [dict get $taken flop]
set flop_out [[$flop findITerm QN] getNet]
if {$flop_out eq "NULL"} { error "stop eco: spare [$flop getName] has no net on QN" }
dict for {name inst} $taken {
  dict for {pin target} [dict get $gates $name pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "stop eco: [$inst getName] has no pin $pin" }
    if {[string match net:* $target]} {
      rewire $iterm [layout_net $target]
    } elseif {$target eq "flop:QN"} {
      rewire $iterm $flop_out
    } else {
      rewire $iterm [new_net $target]
    }
  }
}
foreach entry $targets {
  lassign $entry inst pin target
  rewire [$inst findITerm $pin] [new_net $target]
}

# setup at SS and hold at FF of the changed endpoints, with the new nets'
# wires estimated from the pins' places
set endpoints [list [$flop findITerm D]]
foreach entry $targets {
  lassign $entry inst pin target
  lappend endpoints [$inst findITerm $pin]
}
proc endpoint_slacks {file} {
  set handle [open $file w]
  foreach iterm $::endpoints {
    set pin [sta::db_to_sta_pin $iterm]
    puts $handle [format "%-40s setup %8.1f ps hold %8.1f ps" [get_full_name $pin] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  close $handle
}
endpoint_slacks $out_dir/reports/estimate.txt

# A hold miss on a new path takes a free spare delay cell in front of the
# endpoint, never a design cell.
set delays 0
foreach iterm $endpoints {
  if {[get_property [sta::db_to_sta_pin $iterm] slack_min] >= $::env(STOP_HOLD_MARGIN)} continue
  set master HB1xp67_ASAP7_75t_L
  dict set gates delay$delays master $master
  dict set place delay$delays [centre [$iterm getInst]]
  take delay$delays
  set delay [dict get $taken delay$delays]
  set net [$iterm getNet]
  set out [new_net new:stop_delay$delays]
  rewire [$delay findITerm A] $net
  rewire [$delay findITerm Y] $out
  rewire $iterm $out
  incr delays
}
if {$delays} { endpoint_slacks $out_dir/reports/estimate.txt }
puts "delay cells for hold: $delays"

# nothing is added, removed, moved or changed
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [cell_place $inst] ne [dict get $start_cells $name]} {
    puts "changed: $name"
    incr changed_cells
  }
}
if {$changed_cells || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "stop eco: $changed_cells cells changed, [llength [$block getInsts]] against [dict size $start_cells]"
}

# changed nets: new nets and nets whose pins differ; their wires go
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  lappend changed_nets $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set handle [open $out_dir/changed_nets.txt w]
puts $handle [join [lsort $changed_nets] \n]
close $handle

set handle [open $out_dir/used_spares.txt w]
dict for {name inst} $taken {
  puts $handle [$inst getName]
}
close $handle

# the spares taken, with their distance to the pins that they drive
set handle [open $out_dir/reports/spares_used.txt w]
dict for {name inst} $taken {
  set here [centre $inst]
  set far 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [net_loads [$iterm getNet]] {
      set far [expr {max($far, [distance $here [centre [$load getInst]]])}]
    }
  }
  regexp {^spare_(x\d+y\d+)_} [$inst getName] - set
  puts $handle [format "%-6s %-22s %-22s set %-7s load %.1f um" $name [$inst getName] \
    [[$inst getMaster] getName] $set [expr {$far / double($dbu)}]]
}
close $handle

set handle [open $out_dir/reports/eco_counts.txt w]
puts $handle "spares_used [dict size $taken]"
puts $handle "delay_cells $delays"
puts $handle "nets_new [dict size $new_nets]"
puts $handle "nets_changed [llength $changed_nets]"
close $handle
puts "changed nets: [llength $changed_nets]"

write_def $out_dir/held.def
report_elapsed stop_eco $started
