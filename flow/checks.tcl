proc check_constraints {stage} {
  set file $::build_dir/reports/$stage.check_setup.txt
  file mkdir [file dirname $file]
  check_setup -verbose > $file
  set found [string trim [read [set handle [open $file]]]]
  close $handle
  if {$found ne ""} {
    error "$stage: the constraints leave gaps, see $file"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name is turned [$inst getOrient]"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    # corners on the grid that rows, sites and the M4 and M5 tracks share
    if {$x0 % 432 || $y0 % 2160} {
      error "macro $name at ($x0, $y0) is off the macro grid"
    }
    foreach {other other_box} $boxes {
      lassign $other_box u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $corners
  }
  if {[llength $boxes] != 20} {
    error "found [expr {[llength $boxes] / 2}] macros, not 10"
  }
}

proc check_supplies {stage} {
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::build_dir/reports/$stage.$net.grid.txt
  }
  # every supply pin of every cell and macro sits on its net
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    }
  }
}
