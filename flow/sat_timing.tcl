set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out_dir $::env(SAT_BUILD)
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

# the layout and its parasitics
read_db $::env(TIMING_DB)
read_spef -name routed $::env(TIMING_SPEF)
set ::clock_tree_built 1

set modes {func shift}
set corners {slow fast typ}
set signoff_corner {slow SS fast FF typ TT}
set scenes {}
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner] -spef routed
    lappend scenes ${mode}_$corner
  }
}
foreach mode $modes {
  set ::env(SDC_MODE) $mode
  read_sdc -mode $mode $::env(SDC_FILE)
}

# worst slack of every endpoint in each mode and corner
set out [open $::env(TIMING_OUT) w]
puts $out "# scene side endpoint slack_ps startpoint"
foreach scene $scenes {
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max 1e6 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      puts $out [format "%s %s %s %.3f %s" $scene $side [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
  }
}
close $out

# worst slack, leakage and census
set summary [open $::env(TIMING_SUMMARY) w]
foreach scene $scenes {
  foreach side {max min} {
    puts $summary [format "%-11s %s wns_ps %.2f" $scene $side [sta::worst_slack -$side -scene $scene]]
  }
}
report_power -scene func_typ -digits 6 > $::env(TIMING_SUMMARY).power
set handle [open $::env(TIMING_SUMMARY).power]
set text [read $handle]
close $handle
regexp -line {^Total +\S+ +\S+ +(\S+)} $text -> watts
puts $summary [format "leakage_typ_total_mw %.4f" [expr {$watts * 1000.0}]]
close $summary

# constraints of each mode for the hand-off
if {[info exists ::env(TIMING_SDC)]} {
  foreach mode $modes {
    write_sdc -mode $mode $::env(TIMING_SDC)/final_$mode.sdc
  }
  file copy -force $::env(TIMING_SDC)/final_func.sdc $::env(TIMING_SDC)/final.sdc
}

# endpoints that the change joins: the fan-out of every new cell and of the
# driver of every rerouted net, and what flip-flops on a rerouted clock net
# capture and launch; and those beside it: the same for nets whose pins and
# wires stand but whose capacitance the new wires changed
proc reached {cells nets} {
  set block [ord::get_db_block]
  set from {}
  set captured {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend from [sta::db_to_sta_pin $iterm] }
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend from [get_ports [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend from [sta::db_to_sta_pin $iterm] }
      if {[$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        set inst [$iterm getInst]
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} { lappend from [sta::db_to_sta_pin $other] }
          if {[$other isInputSignal] && [[$other getMTerm] getName] ni {CLK VDD VSS}} {
            lappend captured [get_full_name [sta::db_to_sta_pin $other]]
          }
        }
      }
    }
  }
  # a clock pin in the fan-out stands for what its flip-flop captures and
  # launches
  set names $captured
  set launched {}
  if {[llength $from]} {
    foreach pin [get_fanout -from $from -flat] {
      set name [get_full_name $pin]
      lappend names $name
      if {[get_property $pin is_register_clock]} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} { lappend launched [sta::db_to_sta_pin $other] }
          if {[$other isInputSignal] && [[$other getMTerm] getName] ni {CLK VDD VSS}} {
            lappend names [get_full_name [sta::db_to_sta_pin $other]]
          }
        }
      }
    }
  }
  if {[llength $launched]} {
    foreach pin [get_fanout -from $launched -flat] {
      lappend names [get_full_name $pin]
    }
  }
  return [lsort -unique $names]
}

proc read_names {file} {
  set handle [open $file]
  set names {}
  foreach line [split [string trim [read $handle]] \n] {
    if {$line ne ""} { lappend names [lindex $line 0] }
  }
  close $handle
  return $names
}

if {[info exists ::env(TIMING_JOINED)]} {
  set handle [open $::env(TIMING_JOINED) w]
  puts $handle [join [reached [read_names $out_dir/new_cells.txt] [read_names $out_dir/rerouted_nets.txt]] \n]
  close $handle
  set handle [open $::env(TIMING_BESIDE) w]
  puts $handle [join [reached {} [read_names $::env(TIMING_COUPLED)]] \n]
  close $handle
}
