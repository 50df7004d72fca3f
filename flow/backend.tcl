# libraries at the slow and fast corners, and the steps that every stage after
# placement shares
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

# one corner for a timing view, both for the layout stages
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
} else {
  set corners {slow fast}
}
define_corners {*}$corners

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

proc read_corner {corner} {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {SIMPLE AO OA} {
      read_liberty -corner $corner $::lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  }
  # the memory has a typical view only, which serves both corners
  read_liberty -corner $corner $::lib_dir/fakeram_256x64.lib
}
foreach corner $corners {
  read_corner $corner
}

# The SDC sets port budgets against the register nearest the mean clock
# arrival once the tree stands. It picks that register as it is read, so it is
# read once wires are estimated or extracted, as sign-off reads it.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

proc stage_parasitics {} {
  source $::platform/setRC.tcl
  # clock nets run on M5 and above, where the wire is far less resistive
  # than the platform's clock estimate
  set_wire_rc -clock -layer M5
  # M8 and M9 carry only the grid and have no resistance in the platform
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc stage_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF*_R DFF*_SL SDF*_R SDF*_SL DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
}

# The timer drops slews on nets held by case analysis, so the scan enable tree
# would go unrepaired while sign-off still limits its slew. The mode pins are
# freed for the repair and held again after it.
proc repair_limits {} {
  set mode_pins [get_ports {test_mode scan_en}]
  set value [expr {$::sdc_mode eq "func" ? 0 : 1}]
  unset_case_analysis $mode_pins
  repair_design
  split_scan_enable 64
  set_case_analysis $value $mode_pins
}

# Design and setup repair can remove a buffer of the scan enable tree and
# hang its loads on the next net up, which then drives more than the 64 pins that the
# floorplan check allows. The east-most leaves over that number move to a
# buffer of their own, placed at their centre.
proc split_scan_enable {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set frontier [list [[$block findBTerm scan_en] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set loads {}
      set leaves {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend leaves [list [lindex [$inst getLocation] 0] $iterm]
        }
      }
      set over [expr {[llength $loads] - $limit + 1}]
      if {$over <= 1 || $over > [llength $leaves]} continue
      set moved [lrange [lsort -integer -index 0 $leaves] end-[expr {$over - 1}] end]
      set pins {}
      set x 0
      set y 0
      foreach leaf $moved {
        set iterm [lindex $leaf 1]
        set inst [$iterm getInst]
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set x [expr {$x + [lindex [$inst getLocation] 0]}]
        set y [expr {$y + [lindex [$inst getLocation] 1]}]
      }
      set location [list [expr {$x / double($over * $dbu)}] [expr {$y / double($over * $dbu)}]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
        -buffer_name scan_enable_buffer -net_name scan_enable_net
      puts "scan enable: [llength $loads] loads on [$net getName], $over moved to a new buffer"
    }
    set frontier $next
  }
}

# Setup repair may remove buffers on the way to better slack, the port buffers
# too, and sign-off wants a buffer between every port and the logic. It also
# moves cells, and a port buffer moved away from its pin leaves a wire in
# front of the block that the parent's driver sees. Every port's buffer is
# therefore held in place and kept while it runs, and free again for hold
# repair. A port's buffer is the only load of an input port or the driver of
# an output, by whatever stage it was made. Held only where setup missed its
# margin, the reset ports of two lines lost their buffers to a repair that
# met it: the repair still rebuilds paths against wires taken a little worse.
proc port_buffer_cells {} {
  set cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm } elseif {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $loads] != 1} continue
      set cell [[lindex $loads 0] getInst]
    } else {
      if {$driver eq ""} continue
      set cell [$driver getInst]
    }
    if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]] && ![$cell isDoNotTouch] && $cell ni $cells} {
      lappend cells $cell
    }
  }
  return $cells
}

proc repair_setup {margin} {
  set held [port_buffer_cells]
  set status {}
  foreach inst $held {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
  repair_timing -setup -setup_margin $margin -skip_pin_swap
  split_scan_enable 64
  foreach inst $held {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
}

proc report_elapsed {step start} {
  puts [format "elapsed %-20s %8.1f s" $step [expr {([clock milliseconds] - $start) / 1000.0}]]
}
