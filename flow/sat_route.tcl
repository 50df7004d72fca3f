# Routes the nets whose pins the ECO changed, in a scratch session from the
# patched DEF with the start's wires back on the nets that kept their pins. The router moves neighbouring wires and clock trunks whatever
# their wire type or dont_touch, so every other routed net is first turned
# into special wiring, which it routes around and never rewires. Only the
# changed nets' wires are taken from this session.
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(SAT_BUILD)
set_thread_count $::env(THREADS)
set started [clock milliseconds]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $out_dir/held.def
set block [ord::get_db_block]

set changed {}
set handle [open $out_dir/changed_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set changed $name 1
}
close $handle

# a standing net that an earlier try found in a violation beside the new
# wiring is released and routed again with the changed nets
set released {}
if {[file exists $out_dir/released_nets.txt]} {
  set handle [open $out_dir/released_nets.txt]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} continue
    dict set changed $name 1
    dict set released $name 1
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  close $handle
}
puts "released nets: [dict size $released]"

# held nets
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held as special wiring: $held nets, $boxes shapes"

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "nets to route: $open of [dict size $changed] changed"

# changed nets, as the flow routes
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $out_dir/reports/route.congestion.rpt
# standing nets with wires on M1 to M3 within 0.3 um of a box
proc standing_near {boxes} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni {M1 M2 M3}} continue
        foreach window $boxes {
          lassign $window a0 b0 a1 b1
          if {[$box xMin] < $a1 + 300 && [$box xMax] > $a0 - 300 && [$box yMin] < $b1 + 300 && [$box yMax] > $b0 - 300} {
            dict set found [$net getName] 1
            break
          }
        }
      }
    }
  }
  return $found
}

# a further call goes on from the wires of the last one
for {set call 1} {$call <= 3} {incr call} {
  # A pin that the standing wiring shuts in (DRT-0073) stops the router; the
  # standing nets beside it are then released for the next try.
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $out_dir/reports/route.drc.rpt \
      -or_seed 1 \
      -droute_end_iter 64
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set shut {}
    foreach {match inst_name pin_name} [regexp -all -inline {DRT-0073\] No access point for ([^ /]+)/([^ .(]+)} $log] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} continue
      set box [$iterm getBBox]
      lappend shut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $shut]} { error $message }
    set blamed [standing_near $shut]
    set handle [open $out_dir/blamed_nets.txt w]
    puts $handle [join [dict keys $blamed] \n]
    close $handle
    puts "router violations: [llength $shut] pins shut in by standing wiring, [dict size $blamed] standing nets beside them"
    error "the route stopped on pin access, see the log"
  }
  set report [open $out_dir/reports/route.drc.rpt]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^violation type:} $text]
  puts "detailed route call $call: $violations violations"
  if {!$violations} break
}

# standing nets in the violations or with wires on M1 to M3 within 0.3 um
# of one, for the next try
set blamed {}
set windows {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set blamed $name 1 }
}
foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  lappend windows [list [expr {round($x0 * 1000) - 300}] [expr {round($y0 * 1000) - 300}] \
    [expr {round($x1 * 1000) + 300}] [expr {round($y1 * 1000) + 300}]]
}
if {[llength $windows]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $blamed [$net getName]]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni {M1 M2 M3}} continue
        foreach window $windows {
          lassign $window a0 b0 a1 b1
          if {[$box xMin] < $a1 && [$box xMax] > $a0 && [$box yMin] < $b1 && [$box yMax] > $b0} {
            dict set blamed [$net getName] 1
            break
          }
        }
      }
    }
  }
}
set handle [open $out_dir/blamed_nets.txt w]
puts $handle [join [dict keys $blamed] \n]
close $handle

write_def $out_dir/scratch.def
puts [format "elapsed route %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts "router violations $violations"
if {$violations} {
  error "the route is not clean, see $out_dir/reports/route.drc.rpt"
}
