# Pass-through registers in the margins (architecture, Floorplan): stage 1
# in the west margin and stage 2 in the east margin, each register in the row
# of its bit's pins, so that the bit's input and output budgets are spent at
# the edges and the bit crosses the field once, from stage 1 to stage 2.
#
# Left to placement, a register follows its scan neighbours, and one at a
# chain's end is drawn to the chain's pin on the south edge. The registers are
# held FIRM through global placement and scan stitching and released to PLACED
# before legalization and repair.
#
# Stage 1 is the flop whose D is an fh_in_ pin's net; stage 2 is the flop whose
# QN reaches an fh_out_ pin through inverters and buffers alone.

source [file join [file dirname [info script]] scan_lib.tcl]

set block [ord::get_db_block]
set passthru_edge_um 1.296

proc passthru_stage1 {bterm} {
  set found {}
  foreach iterm [net_loads [$bterm getNet]] {
    set inst [$iterm getInst]
    if {[cell_kind $inst] eq "flop" && [[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
  }
  return $found
}

proc passthru_stage2 {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {$kind eq "flop"} { return [list $inst] }
    if {$kind ne "wire"} { return {} }
    # on through the inverter's or buffer's input
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq ""} { return {} }
  }
  return {}
}

proc pin_centre_y {bterm} {
  set box [$bterm getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# placed instances of the floorplan (taps, spares, macros) by row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} continue
  lappend blocked [$inst getBBox]
}

proc free_span {x0 x1 y0 y1} {
  foreach box $::blocked {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return 0 }
  }
  return 1
}

# the row segments at the west or east end of the core, nearest a height first
proc margin_rows {y side} {
  set core [$::block getCoreArea]
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set edge [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    if {!$edge} continue
    lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
  }
  if {![llength $rows]} { error "pass-through: no $side row segment" }
  lsort -integer -index 1 $rows
}

# the free site nearest the wanted x in a row segment, or nothing
proc free_site {row width target} {
  set box [$row getBBox]
  set origin [lindex [$row getOrigin] 0]
  set best ""
  for {set x $origin} {$x + $width <= [$box xMax]} {incr x $::site_width} {
    if {$best ne "" && abs($x - $target) >= abs($best - $target)} continue
    if {[free_span $x [expr {$x + $width}] [$box yMin] [$box yMax]]} { set best $x }
  }
  return $best
}

# a register may sit this many rows from its pins' row where spares fill it
set row_reach 3
set edge_dbu [expr {round($passthru_edge_um * [$block getDbUnitsPerMicron])}]
set count 0
set moved 0
set rows_used {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match fh_in_* $name]} {
    set side west
    set flops [passthru_stage1 $bterm]
  } elseif {[string match fh_out_* $name]} {
    set side east
    set flops [passthru_stage2 $bterm]
  } else {
    continue
  }
  if {[llength $flops] != 1} {
    error "pass-through: $name reaches [llength $flops] registers"
  }
  set inst [lindex $flops 0]
  set width [[$inst getMaster] getWidth]
  set place ""
  foreach entry [lrange [margin_rows [pin_centre_y $bterm] $side] 0 $row_reach] {
    set row [lindex $entry 0]
    if {[dict exists $rows_used $side/[$row getName]]} continue
    set box [$row getBBox]
    set target [expr {$side eq "west" ? [$box xMin] + $edge_dbu : [$box xMax] - $edge_dbu - $width}]
    set x [free_site $row $width $target]
    if {$x ne ""} {
      set place [list $row $x]
      break
    }
  }
  if {$place eq ""} { error "pass-through: no free site for $name within $row_reach rows of its pins" }
  lassign $place row x
  if {$row ne [lindex [margin_rows [pin_centre_y $bterm] $side] 0 0]} { incr moved }
  dict set rows_used $side/[$row getName] $name
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend blocked [$inst getBBox]
  lappend passthru_regs $inst
  incr count
}
if {$count != 514} {
  error "pass-through: $count registers placed, not 514 (257 a stage)"
}
puts "pass-through: $count registers placed in the margins, $moved of them off their pins' row"

proc passthru_release {} {
  foreach inst $::passthru_regs { $inst setPlacementStatus PLACED }
}
