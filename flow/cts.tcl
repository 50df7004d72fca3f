source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/reports.tcl
source $flow_dir/checks.tcl
set started [clock milliseconds]

read_db $build_dir/place.odb
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
stage_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
stage_dont_use
unset_dont_use $::env(HOLD_CELLS)

# port buffers
# Every port that switches must meet a buffer alone: an input net with one
# buffer as its only load, an output net driven by a buffer. Ports that
# placement left on logic get one here, at the port.
proc is_buffer {iterm} {
  regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]] || $name in {test_mode scan_en}} continue
  set net [[$block findBTerm $name] getNet]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm } else { set driver $iterm }
  }
  if {[get_property $port direction] eq "input"} {
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} continue
  } else {
    if {$driver ne "" && [is_buffer $driver]} continue
  }
  set box [[$block findBTerm $name] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  # an output's buffer drives the port alone, off the register's other loads
  if {[get_property $port direction] eq "input"} {
    set where [list -net [get_nets -of_objects $port]]
  } else {
    set where [list -load_pins $port]
  }
  insert_buffer -buffer_cell $::env(PORT_BUFFER) {*}$where -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
}

# port buffers at their pins
# With PORT_BUFFER_REACH set, a port's buffer that placement left farther than
# that from its pin goes to the pin and is kept from repair, so that the wire
# between stands inside the block, behind the buffer. In front of it, the
# parent's driver would see that wire as the model's lumped pin load. The
# buffer takes the free site nearest its pin and is locked there: left to the
# legalizer, buffers of a dense edge were pushed up to 20 um away again.
if {[info exists ::env(PORT_BUFFER_REACH)] && $::env(PORT_BUFFER_REACH) ne ""} {
  # the buffers inserted above stand on their pins unlegalized, and the
  # legalizer moved some of them up to 19 um: legalize first, then move
  detailed_placement
  set reach [expr {round($::env(PORT_BUFFER_REACH) * $dbu)}]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }

  # the free site nearest a point, within reach
  proc nearest_free_site {x y width reach} {
    set best ""
    set best_distance [expr {$reach + 1}]
    foreach row $::rows {
      lassign $row row_y row_x0 row_x1 orient site
      set dy [expr {abs($row_y - $y)}]
      if {$dy >= $best_distance || $row_x1 - $row_x0 < $width} continue
      set start [expr {$row_x0 + round(double($x - $row_x0) / $site) * $site}]
      set start [expr {max($row_x0, min($start, $row_x1 - $width))}]
      for {set step 0} {$dy + $step * $site < $best_distance} {incr step} {
        set found ""
        foreach at [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
          if {$at < $row_x0 || $at + $width > $row_x1} continue
          set free 1
          if {[dict exists $::taken $row_y]} {
            foreach span [dict get $::taken $row_y] {
              if {$at < [lindex $span 1] && [lindex $span 0] < $at + $width} { set free 0; break }
            }
          }
          if {$free} { set found $at; break }
        }
        if {$found ne ""} {
          set distance [expr {$dy + abs($found - $x)}]
          if {$distance < $best_distance} {
            set best [list $found $row_y $orient]
            set best_distance $distance
          }
          break
        }
      }
    }
    return $best
  }

  set moved 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]] || $name in {test_mode scan_en}} continue
    set bterm [$block findBTerm $name]
    # supply ports have no buffer, though a buffer's supply pin is on their net
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set cell ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[get_property $port direction] eq "input" ? [$iterm isInputSignal] : ![$iterm isInputSignal]} {
        set cell [$iterm getInst]
      }
    }
    if {$cell eq "" || ![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} continue
    set box [$bterm getBBox]
    set width [[$cell getMaster] getWidth]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [[$cell getMaster] getHeight])}]
    lassign [$cell getLocation] cell_x cell_y
    if {(abs($cell_x - $x) + abs($cell_y - $y)) <= $reach} continue
    if {[$cell getPlacementStatus] eq "LOCKED"} {
      puts "port buffer [$cell getName] of $name also serves a port moved before"
      continue
    }
    set site [nearest_free_site $x $y $width $reach]
    if {$site eq ""} {
      error "port buffer [$cell getName] of $name: no free site within reach of its pin"
    }
    lassign $site site_x site_y orient
    $cell setPlacementStatus PLACED
    $cell setOrient $orient
    $cell setLocation $site_x $site_y
    $cell setPlacementStatus LOCKED
    $cell setDoNotTouch 1
    dict lappend taken $site_y [list $site_x [expr {$site_x + $width}]]
    puts [format "port buffer %s of %s moved %.1f um, to (%.3f %.3f)" [$cell getName] $name \
      [expr {(abs($cell_x - $site_x) + abs($cell_y - $site_y)) / double($dbu)}] \
      [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}]]
    incr moved
  }
  puts "port buffers moved to their pins: $moved"
}

detailed_placement
repair_limits

# memories off the tree
# The tree builder would give the memories a macro tree of their own, clocked
# well apart from their wrapper registers. Their clock pins are cut here and
# hung on the register tree once it stands.
#
# In the low-power spin (CTS_MEMORY_GATES) each macro is clocked through a
# gate of its own, so the gate's clock input is cut instead and the macro pin
# stays on the gate's output. A macro pin on anything else would clock the
# memory in every cycle, and no check before the power check would see it.
set memory_gates [expr {[info exists ::env(CTS_MEMORY_GATES)] && $::env(CTS_MEMORY_GATES) ne ""}]
proc memory_gate {memory} {
  set name [$memory getName]
  set wrapper [lindex [split $name .] 0]
  set net [[$memory findITerm clk] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  set gate [$::block findInst "$wrapper.u_mem_gate.u_icg"]
  if {$gate eq "NULL" || $driver eq "NULL" || [$driver getInst] ne $gate || [[$driver getMTerm] getName] ne "GCLK"} {
    error "memory $name: clock pin not driven by its own gate $wrapper.u_mem_gate.u_icg"
  }
  return $gate
}

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  lappend memories $inst
  if {$memory_gates} {
    [[memory_gate $inst] findITerm CLK] disconnect
  } else {
    [$inst findITerm clk] disconnect
  }
}

clock_tree_synthesis \
  -apply_ndr $::env(CTS_NDR) \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
report_elapsed clock_tree_synthesis $started

# clock roots at their pins
# The tree builder places each root buffer by its sinks. One placed away from
# its pin leaves a wire in front of the tree, which the parent's driver sees,
# and which the block's timing derates and a parent of its model does not. A
# root buffer more than 5 um from its pin goes to the pin and is legalized;
# the others stay where the tree builder put them.
set roots_moved 0
foreach clock {clk cfg_clk} {
  set bterm [$block findBTerm $clock]
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "clock $clock: [llength $loads] loads on its pin's net, one root buffer expected"
  }
  set root [[lindex $loads 0] getInst]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
  set origin [$root getOrigin]
  set distance [expr {(abs([lindex $origin 0] - $x) + abs([lindex $origin 1] - $y)) / double($dbu)}]
  puts [format "clock root %s of %s: %.1f um from its pin" [$root getName] $clock $distance]
  if {$distance > 5.0} {
    $root setLocation $x $y
    incr roots_moved
  }
}
if {$roots_moved} {
  detailed_placement
}

# memories onto the register tree
# Each memory gets a buffer of its own beside its clock pin, fed from the tree
# CTS_MEMORY_LEVELS above its enable register's leaf buffer. Hung on the leaf
# net itself, the pin at the far end of the macro edge was clocked about 60 ps
# after the wrapper registers, and every memory input needed that much more
# hold. The read paths keep over 400 ps of slack at SS, so the earlier clock
# costs nothing. In the spin the gate takes the feed and drives the buffer.
# The gate adds about 33 ps at FF, so it hangs one level higher
# (CTS_MEMORY_LEVELS), to keep the macro's clock where the release has it.
foreach inst $memories {
  set name [$inst getName]
  set wrapper [lindex [split $name .] 0]
  set register [$block findInst "$wrapper.ce_q\$_DFF_P_"]
  if {$register eq "NULL"} {
    error "no enable register found for $name"
  }
  set feed [[$register findITerm CLK] getNet]
  for {set level 0} {$level < $::env(CTS_MEMORY_LEVELS)} {incr level} {
    set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
  }
  set pin [$inst findITerm clk]
  if {$memory_gates} {
    set gate [memory_gate $inst]
    [$gate findITerm CLK] connect $feed
  } else {
    $pin connect $feed
  }

  set box [$pin getBBox]
  set macro [$inst getBBox]
  set y [expr {double([$box yMin]) / $dbu - 0.6}]
  if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
    set x [expr {double([$macro xMin]) / $dbu - 3.0}]
  } else {
    set x [expr {double([$macro xMax]) / $dbu + 1.5}]
  }
  set slot [string map {u_ ""} $wrapper]
  insert_buffer -buffer_cell $::env(CTS_MEMORY_BUFFER) -load_pins [get_pins $name/clk] \
    -location [list $x $y] -buffer_name clkbuf_mem_$slot -net_name clknet_mem_$slot

  # the gate beside its buffer, on the far side from the macro
  if {$memory_gates} {
    set gate_x [expr {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax] ? $x - 1.5 : $x + 1.5}]
    $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($y * $dbu)}]
    puts "memory $name clocked through [$gate getName] from [$feed getName]"
  } else {
    puts "memory $name clocked from [$feed getName]"
  }
}
detailed_placement

# each macro pin behind its buffer, on its own gate's output
if {$memory_gates} {
  foreach inst $memories {
    set buffer [[[$inst findITerm clk] getNet] getFirstOutput]
    set gate [$block findInst "[lindex [split [$inst getName] .] 0].u_mem_gate.u_icg"]
    set source [[[$buffer getInst] findITerm A] getNet]
    if {![string match BUF* [[[$buffer getInst] getMaster] getName]] || [$source getFirstOutput] ne [$gate findITerm GCLK]} {
      error "memory [$inst getName]: clock pin not on its own gate's output through its buffer"
    }
  }
  puts "memory clock pins on their own gates: [llength $memories]"
}

# scan order by leaf
# The chains were ordered by location before the tree stood. A hop between
# flops on two leaves must absorb their skew with almost no delay, and took a
# hold cell in one hop of three. Each chain now visits the flops of a leaf in
# a row, leaves in the order the old chain reached them, with its head and
# tail kept.
source $flow_dir/scan_lib.tcl
proc next_flop {net} {
  foreach load [net_loads $net] {
    set cell [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} { return $cell }
    if {[cell_kind $cell] eq "wire"} {
      set found [next_flop [[$cell findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set hops_before 0
set hops_after 0
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set order {}
  set net [$port getNet]
  while {[set flop [next_flop $net]] ne ""} {
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $order] < 3} {
    error "scan order: chain $chain has [llength $order] flops"
  }
  set head [lindex $order 0]
  set tail [lindex $order end]
  set leaves {}
  foreach flop [lrange $order 1 end-1] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set reordered [concat [list $head] {*}[dict values $leaves] [list $tail]]

  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} { incr hops_before }
  }
  set previous $head
  set old_nets {}
  foreach flop [lrange $reordered 1 end] {
    if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} { incr hops_after }
    set si [$flop findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
    set previous $flop
  }

  # buffers left driving nothing, once every link is made
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver ne "" && [cell_kind [$driver getInst]] eq "wire"} {
      remove_dead $net
    }
  }
}
puts "scan order: $chain chains, hops between leaves $hops_before before, $hops_after after"
detailed_placement

# spare flip-flops held
# The spare flip-flops are sinks of the tree like every flip-flop and links of
# the chains that are ordered by the tree above, so they are held only now: a
# held sink stops the tree builder. From here on no repair, Vt or ECO stage
# resizes, swaps or removes a spare_* cell.
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  incr spare_flops
}
puts "spare flip-flops held after the tree: $spare_flops"

# timing against the built tree
estimate_parasitics -placement
read_constraints
report_clock_latency
report_clock_skew
report_clock_skew -hold

repair_limits
repair_setup $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
report_elapsed repair $started

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold
file mkdir $build_dir/reports
report_cts -out_file $build_dir/reports/cts.tree.txt
check_supplies cts
report_stage cts
save_stage cts
report_elapsed cts $started
