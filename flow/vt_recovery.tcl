set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir $::env(FLOW_BUILD)
set out_dir $::env(VT_BUILD)
file mkdir $out_dir/reports
set_thread_count $::env(THREADS)
set started [clock milliseconds]

# Both modes at every corner, as sign-off times them: a scene for each mode
# and corner, over one set of libraries and the routed parasitics. The
# typical corner joins the two of the layout stages: sign-off times it too,
# and reads leakage there.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
set libraries {}
foreach {corner tag} {slow SS fast FF typ TT} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {SIMPLE AO OA} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  }
  lappend files $lib_dir/fakeram_256x64.lib
  dict set libraries $corner $files
  foreach file $files {
    read_liberty $file
  }
}

# Routed parasitics by two extractions: the router's own and sign-off's
# (OpenRCX with the kit's via resistances, written by the views stage). They
# order the near-critical endpoints differently, and a swap judged on the
# router's alone once cost 0.21 ps at SS by sign-off's.
read_db $build_dir/final.odb
read_spef -name routed $build_dir/final.spef
read_spef -name signoff $::env(VT_SIGNOFF_SPEF)
set ::clock_tree_built 1

set modes {func shift}
set corners {slow fast typ}
set signoff_corner {slow SS fast FF typ TT}
set scenes {}
set extractions {routed signoff}
foreach mode $modes {
  set_mode $mode
}
foreach extraction $extractions {
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner[expr {$extraction eq "routed" ? "" : "_$extraction"}]
      define_scene $scene -mode $mode -liberty [dict get $libraries $corner] -spef $extraction
      lappend scenes $scene
    }
  }
}
# the constraints take their mode from the environment, as in sign-off
foreach mode $modes {
  set ::env(SDC_MODE) $mode
  read_sdc -mode $mode $::env(SDC_FILE)
}

# slack of each mode and corner by one extraction, in sign-off's keys
proc write_slack {file leakage extraction} {
  set out [open $file w]
  puts $out "\{\"figures\": \{"
  set lines [list [format "  \"leakage_power_mw\": %.6f" [dict get $leakage total]]]
  foreach scene $::scenes {
    lassign [split $scene _] mode corner from
    if {($from eq "" ? "routed" : $from) ne $extraction} continue
    set tag [dict get $::signoff_corner $corner]
    foreach {side key} {max setup min hold} {
      set ns [expr {[sta::worst_slack -$side -scene $scene] / 1000.0}]
      lappend lines [format "  \"%s_slack_%s_%s_ns\": %.6f" $key $mode $tag $ns]
    }
  }
  puts $out [join $lines ",\n"]
  puts $out "\}\}"
  close $out
}

proc leakage_mw {file} {
  report_power -scene func_typ -digits 6 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {group leakage} {Total total Macro macro} {
    regexp -line "^$group +\\S+ +\\S+ +(\\S+)" $text -> watts
    dict set result $leakage [expr {$watts * 1000.0}]
  }
  return $result
}

proc census {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# start figures
set leakage_before [leakage_mw $out_dir/reports/power_before.txt]
write_slack $out_dir/reports/slack_before.json $leakage_before routed
write_slack $out_dir/reports/slack_before_signoff.json $leakage_before signoff
puts "census before [census]"

# port cells
# The fan-in of every output and the cells on input port nets set the ports'
# timing in both modes and in the views. With both modes timed they are
# candidates like any other logic cell; they are counted apart to report how
# many of them the floors let go to RVT.
set port_cells {}
foreach cell [get_fanin -to [all_outputs] -flat -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach port [all_inputs] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    dict set port_cells [get_full_name [$pin instance]] 1
  }
}
puts "port cells [dict size $port_cells]"

# candidates
# Logic cells of LVT or SLVT with an RVT twin of the same size. Flip-flops,
# clock gates, latches, every cell on a clock net and the cells that the
# layout holds against change (port buffers moved to their pins) keep their
# flavour, and so do the spare cells, by name.
set db [ord::get_db]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base vt]} continue
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} $base]} continue
  if {[$master isBlock] || [on_clock_net $inst] || [$inst isDoNotTouch]} continue
  if {[string match spare_* [$inst getName]]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
  dict set candidates [$inst getName] [list $inst $master $twin]
}
set port_candidates [llength [lmap name [dict keys $candidates] {
  expr {[dict exists $port_cells $name] ? $name : [continue]}}]]
puts "candidates [dict size $candidates], of them port cells $port_candidates"

# floors
# No endpoint may fall below its scene's worst slack plus a guard, nor lose
# any slack where it already lies below. Each mode, corner and extraction has
# floors of its own.
set setup_guard $::env(VT_SETUP_GUARD)
set hold_guard $::env(VT_HOLD_GUARD)
set floors {}
set start_wns {}
set baseline {}
foreach scene $scenes {
  foreach {side guard} [list max $setup_guard min $hold_guard] {
    dict set start_wns $scene,$side [sta::worst_slack -$side -scene $scene]
    set floor [expr {[dict get $start_wns $scene,$side] + $guard}]
    dict set floors $scene,$side $floor
    foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $floor \
                    -group_path_count 200000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      dict set baseline $scene,$side,$end [get_property $path slack]
    }
  }
}

proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction==output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# paths under their floor that lost slack
proc failing_paths {} {
  set failing {}
  set ::lost {}
  set ::lost_by {}
  foreach scene $::scenes {
    foreach side {max min} {
      foreach path [find_timing_paths -path_delay $side -scenes $scene \
                      -slack_max [dict get $::floors $scene,$side] -group_path_count 200000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set before 1e30
        if {[dict exists $::baseline $scene,$side,$end]} {
          set before [dict get $::baseline $scene,$side,$end]
        }
        if {$slack < $before - $::env(VT_LOSS_PS)} {
          lappend failing [list $path $side]
          dict incr ::lost_by $scene,$side
          lappend ::lost [format "%-19s %s %-40s before_ps %9.2f after_ps %9.2f" $scene $side $end \
            [expr {min($before, 9999.0)}] $slack]
        }
      }
    }
  }
  return $failing
}

# Swapped cells on a path, else those loading or driving a pin of its cells,
# and so on outward. The timer carries the worst slew of all of a cell's
# inputs to its output, so a slower driver of a side input slows the path too.
# A swap on a hold path only adds to its slack, so there the search starts
# beside the path.
proc swapped_near {path side depth} {
  set cells {}
  set found {}
  foreach point [get_property $path points] {
    set inst [[get_property $point pin] instance]
    if {[catch {sta::sta_to_db_inst $inst} db_inst] || $db_inst eq "NULL"} continue
    set name [get_full_name $inst]
    dict set cells $name $inst
    if {$side eq "max" && [dict exists $::swapped $name]} {
      dict set found $name 1
    }
  }
  for {set level 0} {$level < $depth && ![dict size $found]} {incr level} {
    set next {}
    dict for {name inst} $cells {
      foreach net [get_nets -quiet -of_objects [get_pins -of_objects $inst]] {
        foreach pin [get_pins -quiet -of_objects $net] {
          set other [$pin instance]
          set other_name [get_full_name $other]
          if {[dict exists $::swapped $other_name]} {
            dict set found $other_name 1
          }
          dict set next $other_name $other
        }
      }
    }
    set cells [dict merge $cells $next]
  }
  return [dict keys $found]
}

proc swap {name to} {
  lassign [dict get $::candidates $name] inst master twin
  $inst swapMaster [dict get [list rvt $twin back $master] $to]
}

# passes
set near_depth [expr {[info exists ::env(VT_NEAR_DEPTH)] && $::env(VT_NEAR_DEPTH) ne "" ? $::env(VT_NEAR_DEPTH) : 2}]
set swapped {}
set undone 0
foreach threshold $::env(VT_PASSES) {
  set batch {}
  dict for {name entry} $candidates {
    if {[dict exists $swapped $name]} continue
    if {[cell_slack [lindex $entry 0]] >= $threshold} {
      lappend batch $name
    }
  }
  foreach name $batch {
    swap $name rvt
    dict set swapped $name $threshold
  }
  set round 0
  while {[llength [set failing [failing_paths]]]} {
    incr round
    set back {}
    # this pass's swaps first
    foreach entry $failing {
      lassign $entry path side
      set names [swapped_near $path $side 2]
      set recent [lmap name $names {expr {[dict get $swapped $name] == $threshold ? $name : [continue]}}]
      foreach name [expr {[llength $recent] ? $recent : $names}] {
        dict set back $name 1
      }
    }
    # With VT_NEAR_DEPTH above 2, a search that finds nothing within two
    # levels widens once: a swap farther out can still slow a path through
    # the slew of a side input, by a few thousandths of a picosecond.
    if {![dict size $back] && $near_depth > 2} {
      foreach entry $failing {
        lassign $entry path side
        foreach name [swapped_near $path $side $near_depth] {
          dict set back $name 1
        }
      }
    }
    if {![dict size $back]} {
      puts "pass $threshold: [llength $failing] paths lost slack with no swapped cell near them"
      break
    }
    foreach name [dict keys $back] {
      swap $name back
      dict unset swapped $name
      incr undone
    }
    puts [format "pass %s round %d: %d paths lost slack (%s), %d swaps undone" $threshold $round \
      [llength $failing] $::lost_by [dict size $back]]
  }
  puts [format "pass %s: %d swapped, %d kept in total" $threshold [llength $batch] [dict size $swapped]]
}

# what lost slack with no swapped cell near it
failing_paths
set leftover [open $out_dir/reports/lost_slack.txt w]
puts $leftover [join $::lost \n]
close $leftover

# results
set census_after [census]
puts "census after $census_after"
puts "swapped [dict size $swapped] undone $undone"
set leakage_after [leakage_mw $out_dir/reports/power_after.txt]
write_slack $out_dir/reports/slack_after.json $leakage_after routed
write_slack $out_dir/reports/slack_after_signoff.json $leakage_after signoff
set summary [open $out_dir/reports/vt_recovery.txt w]
puts $summary "candidates [dict size $candidates]"
puts $summary "swapped [dict size $swapped]"
set port_swapped [llength [lmap name [dict keys $swapped] {
  expr {[dict exists $port_cells $name] ? $name : [continue]}}]]
puts $summary "port_cells [dict size $port_cells] candidates $port_candidates swapped $port_swapped"
puts $summary "undone $undone"
puts $summary "census_after $census_after"
foreach key {total macro} {
  puts $summary [format "leakage_typ_%s_mw before %.4f after %.4f" $key \
    [dict get $leakage_before $key] [dict get $leakage_after $key]]
}
foreach scene $scenes {
  foreach side {max min} {
    puts $summary [format "%-19s %s floor_ps %.1f wns_ps %.1f" $scene $side \
      [dict get $floors $scene,$side] [sta::worst_slack -$side -scene $scene]]
  }
}
close $summary
puts [read [set handle [open $out_dir/reports/vt_recovery.txt]]]
close $handle

# no mode and corner below its start
foreach scene $scenes {
  foreach side {max min} {
    if {[sta::worst_slack -$side -scene $scene] < [dict get $start_wns $scene,$side] - 0.01} {
      error "worst $side slack in $scene is below its start"
    }
  }
}

# the database and DEF go out before extraction, as in the finish stage
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach mode $modes {
  write_sdc -mode $mode $out_dir/final_$mode.sdc
}
file copy -force $out_dir/final_func.sdc $out_dir/final.sdc
puts [format "elapsed vt_recovery %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
