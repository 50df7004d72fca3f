# netlist queries shared by the scan swap and the stitching

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    DFFHQN* - SDFH* { return flop }
    ICG* { return gate }
    BUF* - INV* - CKINV* - HB* { return wire }
    default { return logic }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# drops a net that nothing reads, with the cells that drove only it
proc remove_dead {net} {
  if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} return
  set driver [net_driver $net]
  set inputs {}
  if {$driver ne ""} {
    set cell [$driver getInst]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $cell
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_dead $input }
}

# the clock port that reaches a flop or gate through buffers and gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    switch [cell_kind $cell] {
      gate { set net [[$cell findITerm CLK] getNet] }
      wire { set net [[$cell findITerm A] getNet] }
      default { break }
    }
  }
  return ""
}

# flops of the reset synchronizers: the rows of flops behind rst_n and
# cfg_rst_n, through buffers and inverters only
proc reset_sync_flops {} {
  set block [ord::get_db_block]
  set found {}
  foreach port {rst_n cfg_rst_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set nets [list [$bterm getNet]]
    for {set stage 0} {$stage < 4 && [llength $nets]} {incr stage} {
      set next {}
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [net_loads $net] {
          set cell [$load getInst]
          switch [cell_kind $cell] {
            wire { lappend nets [[$cell findITerm Y] getNet] }
            flop {
              if {[[$load getMTerm] getName] eq "D" && [$cell getName] ni $found} {
                lappend found [$cell getName]
                lappend next [[$cell findITerm QN] getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}
