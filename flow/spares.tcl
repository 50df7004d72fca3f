# Spare cells for a metal-only fix after tape-out (Floorplan, section "Spare
# cells"). Sourced by the floorplan stage once the memories, the taps, the
# power grid and the pins stand, so that placement and every later stage work
# around the sets.
#
# The core is cut into square tiles of SPARE_TILE_UM from its lower left
# corner. A tile gets a set when at least a quarter of its area within the
# core lies in standard-cell rows; the rows already stop at the memories'
# halos. A tile that falls short of that, but holds row area farther than
# SPARE_REACH_UM (Manhattan) from every set, gets a set of its own as well.
# A set is placed as a cluster on the free sites nearest the centroid of the
# tile's row area, in two runs: each run takes the nearest row with room,
# centred on the centroid as far as the taps and the tile allow, so both runs
# often share a row.
#
# Gates and tie cells are held (dont touch) and their inputs tied low, their
# outputs left open. The spare flip-flop is clocked from clk, its data tied
# low and its scan enable on scan_en; it is not held here, since the clock
# tree builder stops on a held sink, and the stitch after the first placement
# puts it on a chain like every flip-flop. The clock tree stage holds it by
# name once the tree is built.

set spare_tile_um 17.28
set spare_reach_um 17.28
# kind, master, count; the tie cells come last
set spare_kinds {
  inv  INVx2_ASAP7_75t_L   2
  buf  BUFx2_ASAP7_75t_L   2
  nand NAND2x1_ASAP7_75t_L 2
  nor  NOR2x1_ASAP7_75t_L  2
  aoi  AOI22x1_ASAP7_75t_L 1
  oai  OAI22x1_ASAP7_75t_L 1
  xor  XOR2x1_ASAP7_75t_L  1
  xnor XNOR2x1_ASAP7_75t_L 1
  ao   AO22x1_ASAP7_75t_L  1
  hb   HB1xp67_ASAP7_75t_L 1
  ff   SDFHx1_ASAP7_75t_L  1
  tie  TIELOx1_ASAP7_75t_L 4
}
# inputs tied to one tie cell at most
set spare_tie_fanout 8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile [expr {round($spare_tile_um * $dbu)}]
set reach [expr {round($spare_reach_um * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set tile_rows [expr {int(ceil(double([$core dy]) / $tile))}]

proc spare_tile_box {col row} {
  set x0 [expr {[$::core xMin] + $col * $::tile}]
  set y0 [expr {[$::core yMin] + $row * $::tile}]
  list $x0 $y0 [expr {min($x0 + $::tile, [$::core xMax])}] [expr {min($y0 + $::tile, [$::core yMax])}]
}

# row segments: x0 x1 y0 y1 orient site width
set segments {}
foreach r [$block getRows] {
  set box [$r getBBox]
  lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$r getOrient] [[$r getSite] getWidth]]
}
if {![llength $segments]} { error "spares: no rows" }
set site [lindex $segments 0 5]

# occupied site intervals by row (keyed by y): taps, end caps, and the sets
# as they are placed
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" && ![string match CORE* [[$inst getMaster] getType]]} continue
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# each tile's row area and centroid
proc spare_tile_rows {col row} {
  lassign [spare_tile_box $col $row] tx0 ty0 tx1 ty1
  set area 0.0
  set sx 0.0
  set sy 0.0
  set rows {}
  foreach seg $::segments {
    lassign $seg x0 x1 y0 y1
    set ox0 [expr {max($x0, $tx0)}]
    set ox1 [expr {min($x1, $tx1)}]
    if {$ox1 <= $ox0 || $y0 < $ty0 || $y1 > $ty1} continue
    set a [expr {double($ox1 - $ox0) * ($y1 - $y0)}]
    set area [expr {$area + $a}]
    set sx [expr {$sx + $a * ($ox0 + $ox1) / 2.0}]
    set sy [expr {$sy + $a * ($y0 + $y1) / 2.0}]
    lappend rows [concat [list $ox0 $ox1] [lrange $seg 2 end]]
  }
  set full [expr {double($tx1 - $tx0) * ($ty1 - $ty0)}]
  if {$area == 0} { return [list 0.0 0 0 {}] }
  list [expr {$area / $full}] [expr {$sx / $area}] [expr {$sy / $area}] $rows
}

proc spare_free {y x0 x1} {
  if {![dict exists $::occupied $y]} { return 1 }
  foreach span [dict get $::occupied $y] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} { return 0 }
  }
  return 1
}

# a run of the given width on the free sites of one row segment, its centre
# as near cx as the segment allows; returns its left edge or ""
proc spare_run {seg width cx} {
  lassign $seg x0 x1 y0
  if {$x1 - $x0 < $width} { return "" }
  set first [expr {$x0 + int(round((double($cx) - $width / 2.0 - $x0) / $::site)) * $::site}]
  set first [expr {max($x0, min($first, $x1 - $width))}]
  set steps [expr {($x1 - $x0) / $::site + 1}]
  for {set k 0} {$k <= $steps} {incr k} {
    foreach x [list [expr {$first + $k * $::site}] [expr {$first - $k * $::site}]] {
      if {$x < $x0 || $x + $width > $x1} continue
      if {[spare_free $y0 $x [expr {$x + $width}]]} { return $x }
      if {$k == 0} break
    }
  }
  return ""
}

# the set's cells in order, split into two runs of near equal width
set spare_cells {}
foreach {kind master count} $spare_kinds {
  set m [$db findMaster $master]
  if {$m eq "NULL"} { error "spares: no master $master" }
  for {set n 0} {$n < $count} {incr n} {
    lappend spare_cells [list $kind$n $m [$m getWidth]]
  }
}
set spare_width 0
foreach cell $spare_cells { incr spare_width [lindex $cell 2] }
set half 0
set split 0
foreach cell $spare_cells {
  if {$half + [lindex $cell 2] > $spare_width / 2 && $split} break
  incr half [lindex $cell 2]
  incr split
}
set runs [list [lrange $spare_cells 0 [expr {$split - 1}]] [lrange $spare_cells $split end]]

set clk_net [[$block findBTerm clk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$clk_net eq "NULL" || $scan_en_net eq "NULL"} { error "spares: no clk or scan_en net" }

# places one set in a tile; returns its centre, or "" when its rows hold no room
set spare_sets {}
proc spare_place {col row cx cy rows} {
  set name "x${col}y${row}"
  # rows by distance of their centre from the centroid, then from the bottom
  set order {}
  foreach seg $rows {
    lassign $seg x0 x1 y0 y1
    set d [expr {abs(($y0 + $y1) / 2.0 - $cy)}]
    if {$cx < $x0} { set d [expr {$d + $x0 - $cx}] } elseif {$cx > $x1} { set d [expr {$d + $cx - $x1}] }
    lappend order [list $d $y0 $seg]
  }
  set order [lsort -real -index 0 [lsort -integer -index 1 $order]]
  set placed {}
  foreach run $::runs {
    set width 0
    foreach cell $run { incr width [lindex $cell 2] }
    set at ""
    foreach entry $order {
      set seg [lindex $entry 2]
      set at [spare_run $seg $width $cx]
      if {$at ne ""} break
    }
    if {$at eq ""} { error "spares: no room for a run of set $name" }
    lassign $seg x0 x1 y0 y1 orient
    set x $at
    foreach cell $run {
      lassign $cell id master width
      set inst [odb::dbInst_create $::block $master "spare_${name}_$id"]
      $inst setOrient $orient
      $inst setLocation $x $y0
      $inst setPlacementStatus FIRM
      lappend placed $inst
      incr x $width
    }
    dict lappend ::occupied $y0 [list $at $x]
  }
  spare_wire $name $placed
  set sx 0.0
  set sy 0.0
  foreach inst $placed {
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set centre [list [expr {$sx / [llength $placed]}] [expr {$sy / [llength $placed]}]]
  lappend ::spare_sets [concat [list $name $col $row] $centre]
  return $centre
}

# ties every input of the set's gates and the flip-flop's data low; the
# flip-flop takes clk and scan_en, and its scan input waits for the stitch
proc spare_wire {name insts} {
  set ties {}
  set inputs {}
  foreach inst $insts {
    if {[string match *TIELO* [[$inst getMaster] getName]]} {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        switch $pin {
          CLK { $iterm connect $::clk_net; continue }
          SE { $iterm connect $::scan_en_net; continue }
          SI { continue }
        }
      }
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] > [llength $ties] * $::spare_tie_fanout} {
    error "spares: [llength $inputs] inputs for [llength $ties] tie cells in set $name"
  }
  set n 0
  foreach tie $ties {
    set net [odb::dbNet_create $::block "spare_${name}_low$n"]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$n * $::spare_tie_fanout}] [expr {($n + 1) * $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr n
  }
  foreach inst $insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
}

# first the tiles by their row area
set tiles {}
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set col 0} {$col < $columns} {incr col} {
    lassign [spare_tile_rows $col $row] share cx cy rows
    dict set tiles "$col $row" [list $share $cx $cy $rows]
    if {$share >= 0.25} { spare_place $col $row $cx $cy $rows }
  }
}
set by_area [llength $spare_sets]

# then tiles whose rows lie out of reach of every set, in tile order (rows
# from the south, columns from the west), until none is left
proc spare_far {rows} {
  set far 0
  foreach seg $rows {
    lassign $seg x0 x1 y0 y1
    set y [expr {($y0 + $y1) / 2.0}]
    for {set x [expr {$x0 + $::site / 2.0}]} {$x < $x1} {set x [expr {$x + 4 * $::site}]} {
      set best inf
      foreach set $::spare_sets {
        lassign $set - - - sx sy
        set best [expr {min($best, abs($x - $sx) + abs($y - $sy))}]
      }
      if {$best > $::reach} { return 1 }
    }
  }
  return 0
}
set added 1
while {$added} {
  set added 0
  dict for {key entry} $tiles {
    lassign $entry share cx cy rows
    lassign $key col row
    if {$share >= 0.25 || ![llength $rows]} continue
    if {[lsearch -index 0 $spare_sets "x${col}y${row}"] >= 0} continue
    if {[spare_far $rows]} {
      spare_place $col $row $cx $cy $rows
      set added 1
    }
  }
}

# the plan, for the floorplan check and the hand-off's map
set report [open $build_dir/spares.txt w]
puts $report "# tile col row centre_x_um centre_y_um ; [llength $spare_sets] sets, $by_area by row area, tile $spare_tile_um um, reach $spare_reach_um um"
foreach set $spare_sets {
  lassign $set name col row sx sy
  puts $report [format "%s %d %d %.3f %.3f" $name $col $row [expr {$sx / $dbu}] [expr {$sy / $dbu}]]
}
close $report
puts "spares: [llength $spare_sets] sets ($by_area by row area, [expr {[llength $spare_sets] - $by_area}] for reach) of [llength $spare_cells] cells, [format %.3f [expr {double($spare_width) / $dbu}]] um of row each, in $columns x $tile_rows tiles"
