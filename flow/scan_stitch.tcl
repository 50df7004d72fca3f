source [file join [file dirname [info script]] scan_lib.tcl]

set block [ord::get_db_block]
set chain_count 16

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops whose data come from a flop of the other clock, within two cells
proc crossing_flop {inst domain domains} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set cell [$driver getInst]
      if {[cell_kind $cell] eq "flop"} {
        if {[dict get $domains [$cell getName]] ne $domain} { return 1 }
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
      }
    }
    set nets $next
  }
  return 0
}

# a chain runs up the western half of its strip and down the eastern half,
# so that both of its ends lie near the scan pins on the south edge
proc u_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  concat $up $down
}

set domains {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_domain $inst]
  if {$domain ni {clk cfg_clk}} {
    error "scan stitch: [$inst getName] is clocked from '$domain'"
  }
  dict set domains [$inst getName] $domain
  lassign [centre $inst] x y
  lappend flops [list $inst $x $y $domain]
}

set clk_flops [lsearch -all -inline -index 3 $flops clk]
set cfg_flops [lsearch -all -inline -index 3 $flops cfg_clk]
if {![llength $cfg_flops] || ![llength $clk_flops]} {
  error "scan stitch: [llength $clk_flops] clk and [llength $cfg_flops] cfg_clk flops"
}

# chains 0 to 14 in clk strips of equal count, west to east; chain 15 cfg_clk
set chains {}
set by_x [lsort -integer -index 1 $clk_flops]
set count [llength $by_x]
set strips [expr {$chain_count - 1}]
for {set chain 0} {$chain < $strips} {incr chain} {
  set first [expr {$chain * $count / $strips}]
  set last [expr {($chain + 1) * $count / $strips - 1}]
  lappend chains [u_order [lrange $by_x $first $last]]
}
lappend chains [u_order $cfg_flops]

set report [open $build_dir/scan_chains.txt w]
puts $report "# chain length domain head tail"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  # no chain ends on a flop that samples the other clock's data
  set tail [expr {[llength $order] - 1}]
  while {$tail > 0 && [crossing_flop [lindex $order $tail 0] [lindex $order $tail 3] $domains]} {
    set order [linsert [lreplace $order $tail $tail] 0 [lindex $order $tail]]
  }
  if {[crossing_flop [lindex $order end 0] [lindex $order end 3] $domains]} {
    error "scan stitch: chain $chain can only end on a crossing flop"
  }

  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $scan_in
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      # a flop whose output nothing reads still drives the next scan input
      set previous [odb::dbNet_create $block "scan_net_${chain}_[llength $order]_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the port leaves its tie-off for the last flop's output
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  remove_dead $old
  $port connect $previous
  puts $report "$chain [llength $order] [lindex $order 0 3] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]"
}
close $report
puts "scan stitch: [llength $clk_flops] clk flops in $strips chains, [llength $cfg_flops] cfg_clk flops in chain 15"
