source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/scan_lib.tcl
set out_dir $::env(SAT_BUILD)
file mkdir $out_dir/reports
set started [clock milliseconds]

read_db $::env(SAT_START)/final.odb
set block [ord::get_db_block]

# start inventory: places of the cells and the pins of every net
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

set start_places {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} { dict set start_wired [$net getName] 1 }
}
puts "start: [dict size $start_places] cells, [dict size $start_nets] signal nets"

# spare cells
# The spare sets must stay as placed and wired for a later metal fix. Their
# gate outputs are open and the database refuses to rewire a held cell, so
# the dead-cell sweep and the scan stitching below pass them by.
proc is_spare {inst} {
  regexp {^spare_x\d+y\d+_[a-z]+\d+$} [$inst getName]
}

proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
  }
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [lsort -stride 2 $pins]
}

set start_spares {}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} { dict set start_spares [$inst getName] [cell_state $inst] }
}
puts "spare cells: [dict size $start_spares]"

# setup slack of the start's nets, on its own parasitics in func mode at the
# slow corner, to find the standing nets on which a new load costs slack
stage_parasitics
read_spef $::env(SAT_START)/final.spef
read_constraints
set tight {}
set margin $::env(SAT_TIGHT_PS)
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set pin [sta::db_to_sta_pin $driver]
  if {$pin eq "NULL" || $pin eq ""} continue
  set slack [get_property $pin slack_max]
  if {$slack < $margin} { dict set tight [$net getName] $slack }
}
puts "standing nets under $margin ps of setup slack: [dict size $tight]"

# netlist
# The update pairs registers, memories and ports by name, proves which nets
# of the layout already carry the new netlist's signals, and adds gates only
# for the rest. Filler goes first, so that new cells find free sites.
remove_fillers
source $::env(SAT_NETLIST_HOOK)
set changed [eco_netlist_update $::env(SAT_TARGET)]
puts "netlist update: $changed nets with other pins"

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} { lappend new_cells $inst }
}
set new_flops {}
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend new_flops $inst }
}
puts "new cells: [llength $new_cells], of them flip-flops: [llength $new_flops]"
set expected [split [string trim [read [set handle [open $::env(SAT_NEW_FLOPS)]]]] \n]
close $handle
if {[lsort [lmap inst $new_flops {string map {\\ {}} [$inst getName]}]] ne [lsort $expected]} {
  error "the new flip-flops are not the expected ones: [lmap inst $new_flops {$inst getName}]"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# placement
# The update puts a new cell near some pin of its nets, which can be far
# from the drivers that it loads, and a standing net then carries a long
# branch to it. Each new cell goes to the mean of the drivers of its inputs
# and the loads of its output, repeated so that chains of new cells settle.
# Every start cell is then locked, so that legalization moves only new cells
# into the free sites nearest to those places.
set is_new {}
foreach inst $new_cells { dict set is_new [$inst getName] 1 }
proc place_at {inst x y} {
  $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y) - [[$inst getMaster] getHeight] / 2}]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
      if {[$iterm isInputSignal]} {
        set driver [net_driver $net]
        if {$driver ne ""} {
          lappend points [centre [$driver getInst]]
        } else {
          foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        set xs 0
        set ys 0
        set count 0
        foreach load [net_loads $net] {
          if {[[$load getMTerm] getName] eq "SI"} continue
          lassign [centre [$load getInst]] x y
          set xs [expr {$xs + $x}]
          set ys [expr {$ys + $y}]
          incr count
        }
        if {$count} { lappend points [list [expr {$xs / $count}] [expr {$ys / $count}]] }
      }
    }
    if {![llength $points]} continue
    set xs 0
    set ys 0
    foreach point $points {
      set xs [expr {$xs + [lindex $point 0]}]
      set ys [expr {$ys + [lindex $point 1]}]
    }
    place_at $inst [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]
  }
}
# new loads on tight nets
# A new gate on a standing net that has little setup slack gets a buffer
# beside the net's driver, so that the net carries the buffer's input and
# not the wire to the gate.
set buffered 0
set buffers {}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $tight $name]} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![dict exists $start_places [[$driver getInst] getName]]} continue
  set loads {}
  foreach load [net_loads $net] {
    if {![dict exists $start_places [[$load getInst] getName]]} { lappend loads $load }
  }
  if {![llength $loads]} continue
  set buffer [odb::dbInst_create $block $buffer_master "sat_buffer_$buffered"]
  set branch [odb::dbNet_create $block "sat_branch_$buffered"]
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  lassign [centre [$driver getInst]] x y
  place_at $buffer $x $y
  lappend buffers $buffer
  incr buffered
}
puts "buffers for new loads on tight nets: $buffered"

set new_cells [concat $new_cells $buffers]

foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}

# clock leaves
# A new flip-flop hangs on the free-running clock's leaf whose driver is
# nearest, and the tree is not rebuilt. Its scan enable comes from the net of
# the nearest flip-flop that stands.
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} continue
  set driver [net_driver $net]
  lappend leaves [list $net [centre [$driver getInst]]]
}
set standing {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start_places [$inst getName]] && ![is_spare $inst]} {
    lappend standing [list $inst [centre $inst]]
  }
}
set sink_report [open $out_dir/reports/clock_sinks.txt w]
foreach flop $new_flops {
  set here [centre $flop]
  set best ""
  foreach leaf $leaves {
    set gap [distance $here [lindex $leaf 1]]
    if {$best eq "" || $gap < [lindex $best 1]} { set best [list [lindex $leaf 0] $gap] }
  }
  lassign $best leaf gap
  set clk [$flop findITerm CLK]
  set old [$clk getNet]
  $clk disconnect
  $clk connect $leaf
  puts $sink_report [format "%s %s %.1f um" [$flop getName] [$leaf getName] [expr {$gap / 1000.0}]]
  if {$old ne "NULL" && $old ne $leaf && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}
close $sink_report

# scan
# Each new flip-flop goes into the chain of the nearest standing flip-flop,
# right after it, and takes that flip-flop's scan enable net. A joint beside
# a spare flip-flop is not taken.
proc chain_next {inst} {
  set qn [[$inst findITerm QN] getNet]
  set visited {}
  set nets [list $qn]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [$net getName] in $visited} continue
    lappend visited [$net getName]
    foreach load [net_loads $net] {
      set cell [$load getInst]
      if {[[$load getMTerm] getName] eq "SI"} { return $load }
      if {[string match HB* [[$cell getMaster] getName]] || [string match BUF* [[$cell getMaster] getName]]} {
        lappend nets [[$cell findITerm Y] getNet]
      }
    }
  }
  return ""
}

# The flip-flop after a new one can sit on a later leaf, a gated one too,
# and would read the new flip-flop's output at once, so each new joint gets a
# delay cell for hold. So does the joint in front of a new flip-flop: the
# hold cells of the chain were sized for the flip-flop that it replaces, and
# on the first spin layout a new flip-flop on a later leaf missed hold at FF
# by 4.4 ps there.
set chain_report [open $out_dir/reports/scan_insertions.txt w]
set scan_delays {}
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
foreach flop $new_flops {
  set here [centre $flop]
  set best ""
  foreach entry $standing {
    lassign $entry inst place
    if {[clock_domain $inst] ne "clk"} continue
    set gap [distance $here $place]
    if {$best ne "" && $gap >= [lindex $best 1]} continue
    set next [chain_next $inst]
    if {$next eq "" || [is_spare [$next getInst]]} continue
    set best [list $inst $gap $next]
  }
  lassign $best previous gap next_si
  set joint [$next_si getNet]
  $next_si disconnect
  set in_net [odb::dbNet_create $block "sat_scan_in_[llength $scan_delays]"]
  set in_delay [odb::dbInst_create $block $delay_master "sat_scan_delay_in_[llength $scan_delays]"]
  [$in_delay findITerm A] connect $joint
  [$in_delay findITerm Y] connect $in_net
  [$flop findITerm SI] connect $in_net
  place_at $in_delay {*}$here
  lappend scan_delays $in_delay
  set out [[$flop findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block "scan_net_sat_[$flop getId]"]
    [$flop findITerm QN] connect $out
  }
  set joint_net [odb::dbNet_create $block "sat_scan_joint_[llength $scan_delays]"]
  set delay [odb::dbInst_create $block $delay_master "sat_scan_delay_[llength $scan_delays]"]
  [$delay findITerm A] connect $out
  [$delay findITerm Y] connect $joint_net
  $next_si connect $joint_net
  lassign [centre [$next_si getInst]] x1 y1
  place_at $delay [expr {([lindex $here 0] + $x1) / 2}] [expr {([lindex $here 1] + $y1) / 2}]
  lappend scan_delays $delay
  set se [$flop findITerm SE]
  set old [$se getNet]
  $se disconnect
  $se connect [[$previous findITerm SE] getNet]
  puts $chain_report [format "%s after %s before %s %.1f um" [$flop getName] [$previous getName] \
    [[$next_si getInst] getName] [expr {$gap / 1000.0}]]
  lappend standing [list $flop $here]
}
close $chain_report

# the delay cells go into free sites with every other cell locked
set held_status {}
foreach inst [$block getInsts] {
  if {$inst in $scan_delays} continue
  dict set held_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $held_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $held_status [$inst getName]]
  }
}

# dead cells: new cells whose outputs nothing reads, and start cells that the
# change left without a load
set removed {}
set dead_report [open $out_dir/reports/removed_cells.txt w]
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [is_spare $inst]} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [net_loads $net]] || [llength [$net getBTerms]])} { incr used }
    }
    if {$outputs && !$used} {
      puts $dead_report "[$inst getName] [$master getName]"
      lappend removed [$inst getName]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      set again 1
    }
  }
}
close $dead_report
puts "dead cells removed: [llength $removed]"

# start cells that moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
    puts "moved: $name"
    incr moved
  }
}
if {$moved} { error "$moved start cells moved" }

# spare sets as they stood
set spoiled {}
dict for {name state} $start_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [cell_state $inst] ne $state} { lappend spoiled $name }
}
if {[llength $spoiled]} { error "[llength $spoiled] spare cells changed: [lrange $spoiled 0 4]" }

# displaced nets
# A new cell in a free site can lie under a standing wire. Scan flip-flops
# have pins and blockages on M2, where such a wire then shorts or is too
# close, and the router cannot move a held wire. A standing net with a wire
# shape within a spacing of a new cell's M1 or M2 shapes is therefore
# rerouted with the changed nets.
set gap 20
set new_boxes {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} continue
  set transform [$inst getTransform]
  set master [$inst getMaster]
  set local {}
  foreach box [$master getObstructions] {
    lappend local $box
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend local $box }
    }
  }
  foreach box $local {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} continue
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    lappend new_boxes [list [$layer getName] [expr {[$rect xMin] - $gap}] [expr {[$rect yMin] - $gap}] \
      [expr {[$rect xMax] + $gap}] [expr {[$rect yMax] + $gap}] [$inst getName]]
  }
}
set reach [lindex $new_boxes 0]
foreach box $new_boxes {
  lassign $box layer x0 y0 x1 y1
  lset reach 1 [expr {min([lindex $reach 1], $x0)}]
  lset reach 2 [expr {min([lindex $reach 2], $y0)}]
  lset reach 3 [expr {max([lindex $reach 3], $x1)}]
  lset reach 4 [expr {max([lindex $reach 4], $y1)}]
}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set displaced {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {[$box xMax] < [lindex $reach 1] || [$box xMin] > [lindex $reach 3] ||
      [$box yMax] < [lindex $reach 2] || [$box yMin] > [lindex $reach 4]} continue
  $shapes begin $wire
  set hit ""
  while {$hit eq "" && [$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      lassign [$shape getViaXY] vx vy
      set parts {}
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} continue
        lappend parts [list [$layer getName] [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
          [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]]
      }
    } else {
      set layer [$shape getTechLayer]
      if {[$layer getName] ni {M1 M2}} continue
      set parts [list [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    foreach part $parts {
      lassign $part layer x0 y0 x1 y1
      foreach box $new_boxes {
        lassign $box other a0 b0 a1 b1 owner
        if {$other eq $layer && $x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          set hit $owner
          break
        }
      }
      if {$hit ne ""} break
    }
  }
  if {$hit ne ""} { dict set displaced [$net getName] $hit }
}
set handle [open $out_dir/reports/displaced_nets.txt w]
dict for {name owner} $displaced {
  puts $handle "$name $owner"
}
close $handle
puts "displaced nets: [dict size $displaced]"

# changed nets: new nets, start nets whose pins differ and displaced nets;
# their wires go. Start nets that the update rewired for a while, and left
# without wires although their pins came back, take the start's wires again.
set changed_nets {}
set restored_nets {}
set repinned 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set same [expr {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]}]
  set stripped [expr {[dict exists $start_wired $name] && [$net getWire] eq "NULL"}]
  if {$same && ![dict exists $displaced $name]} {
    if {$stripped} { lappend restored_nets $name }
    continue
  }
  if {!$same} { incr repinned }
  lappend changed_nets $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set handle [open $out_dir/changed_nets.txt w]
puts $handle [join [lsort $changed_nets] \n]
close $handle
set handle [open $out_dir/restored_nets.txt w]
puts $handle [join [lsort $restored_nets] \n]
close $handle
set added 0
set kept 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  if {[dict exists $start_places [$inst getName]]} { incr kept } else { incr added }
}
set handle [open $out_dir/new_cells.txt w]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]] && ![dict exists $start_places [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle
set handle [open $out_dir/reports/eco_counts.txt w]
puts $handle "cells_added $added"
puts $handle "cells_removed [expr {[dict size $start_places] - $kept}]"
puts $handle "nets_changed [llength $changed_nets]"
puts $handle "nets_repinned $repinned"
puts $handle "nets_displaced [dict size $displaced]"
puts $handle "nets_restored [llength $restored_nets]"
close $handle
puts "changed nets: [llength $changed_nets]"

write_db $out_dir/patched.odb
write_def $out_dir/patched.def
report_elapsed sat_eco $started
