# Worst setup and hold slack of each port group, either through a timing
# model in a parent of one block (VIEW_MODE model) or on the block's routed
# netlist and the parasitics of one extraction (VIEW_SPEF) with its own
# constraints (VIEW_MODE flat), at one corner. The two are compared by
# scripts/compare_views.py. With VIEW_PATHS, the worst input and output path of
# each clock, for setup and hold, is reported in full into that file: the run
# that finds no port list in VIEW_PATH_PORTS picks the ports and writes it,
# and the others report the same ports.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set out_file $::env(VIEW_OUT)

set groups {
  link_in     {in  {desc_valid desc_data[*] patch_valid patch_data[*]}}
  link_out    {out {desc_ready patch_ready}}
  refined_in  {in  {refined_ready}}
  refined_out {out {refined_valid refined_data[*]}}
  fh_in       {in  {fh_in_valid fh_in_data[*]}}
  fh_out      {out {fh_out_valid fh_out_data[*]}}
  reg_in      {in  {reg_req reg_write reg_addr[*] reg_wdata[*]}}
  reg_out     {out {reg_ack reg_rdata[*]}}
  scan_in     {in  {scan_in[*]}}
  scan_out    {out {scan_out[*]}}
}

if {$::env(VIEW_MODE) eq "flat"} {
  set ::env(CORNERS) $corner
  source [file join [file dirname [info script]] backend.tcl]
  read_db $build_dir/final.odb
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  set ::env(SDC_MODE) func
  read_sdc $::env(SDC_FILE)
  # VIEW_CRPR off times the block flat without the common-path credit, as a
  # parent sees it: none of its registers shares the block's clock path below
  # the pin (the credit study of make sat-credit-study; the read-back leaves
  # it on)
  if {[info exists ::env(VIEW_CRPR)] && $::env(VIEW_CRPR) eq "off"} {
    set ::sta_crpr_enabled 0
  } elseif {[info exists ::env(VIEW_CRPR)] && $::env(VIEW_CRPR) ne "on"} {
    error "read_views: VIEW_CRPR is $::env(VIEW_CRPR), not on or off"
  }
} else {
  # the port budgets of the constraints, counted from the clock pin. The
  # block's constraints count them from a reference register whose arrival
  # takes the 5% derates, late for the data's launch and early for its
  # capture, so the parent's clock stands at the mean arrival that sign-off
  # measured, derated the same way.
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_PARENT)
  link_design rdr_parent

  # the grade's clock and budgets, as the constraints give them
  if {[info exists ::env(RDR_GRADE)] && $::env(RDR_GRADE) eq "1250"} {
    set clk_period 800
    set budget_list {320 320 400 400 360 400}
  } elseif {![info exists ::env(RDR_GRADE)] || $::env(RDR_GRADE) eq ""} {
    set clk_period 889
    set budget_list {355 355 445 445 400 445}
  } else {
    error "read_views: unknown grade $::env(RDR_GRADE)"
  }
  lassign $budget_list link_in link_out refined_in refined_out fh_in fh_out
  set cfg_period 5000
  set arrival_clk $::env(VIEW_ARRIVAL_CLK)
  set arrival_cfg $::env(VIEW_ARRIVAL_CFG)
  create_clock -name clk -period $clk_period [get_ports clk]
  create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 25 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]

  set budgets [list \
    link_in [list clk $link_in] link_out [list clk $link_out] refined_in [list clk $refined_in] \
    refined_out [list clk $refined_out] fh_in [list clk $fh_in] fh_out [list clk $fh_out] \
    reg_in {cfg_clk 2250} reg_out {cfg_clk 2250}]
  foreach {group entry} $budgets {
    lassign $entry clock budget
    lassign [dict get $groups $group] direction patterns
    set arrival [expr {$clock eq "clk" ? $arrival_clk : $arrival_cfg}]
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
      set_input_delay -clock $clock -max [expr {$budget + 1.05 * $arrival}] $ports
      set_input_delay -clock $clock -min [expr {0.95 * $arrival}] $ports
    } else {
      set_output_delay -clock $clock -max [expr {$budget - 0.95 * $arrival}] $ports
      set_output_delay -clock $clock -min [expr {-1.05 * $arrival}] $ports
    }
  }
  # chains 0 to 14 on clk, chain 15 on cfg_clk, a fifth of the period outside
  foreach {clock ports period arrival} [list \
      clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}] $clk_period $arrival_clk \
      cfg_clk [get_ports {scan_in[15]}] $cfg_period $arrival_cfg] {
    set_input_delay -clock $clock -max [expr {0.2 * $period + 1.05 * $arrival}] $ports
    set_input_delay -clock $clock -min [expr {0.95 * $arrival}] $ports
  }
  foreach {clock ports period arrival} [list \
      clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}] $clk_period $arrival_clk \
      cfg_clk [get_ports {scan_out[15]}] $cfg_period $arrival_cfg] {
    set_output_delay -clock $clock -max [expr {0.2 * $period - 0.95 * $arrival}] $ports
    set_output_delay -clock $clock -min [expr {-1.05 * $arrival}] $ports
  }
}

# worst slack of each group
proc worst {side direction ports} {
  set where [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $where $ports -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return null
  }
  format %.2f [get_property [lindex $paths 0] slack]
}

set lines {}
dict for {group entry} $groups {
  lassign $entry direction patterns
  set ports [get_ports $patterns]
  lappend lines [format {  "%s": {"setup_ps": %s, "hold_ps": %s, "ports": %d}} $group \
    [worst max $direction $ports] [worst min $direction $ports] [llength $ports]]
}
set out [open $out_file w]
puts $out "\{\n[join $lines ",\n"]\n\}"
close $out

# with VIEW_CREDIT, the common-path credit of each output port's worst setup
# and hold path, flat (the credit study)
if {$::env(VIEW_MODE) eq "flat" && [info exists ::env(VIEW_CREDIT)] && $::env(VIEW_CREDIT) ne ""} {
  set lines {}
  dict for {group entry} $groups {
    lassign $entry direction patterns
    if {$direction ne "out"} continue
    foreach port [get_ports $patterns] {
      set credit {}
      foreach side {max min} {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
          error "read_views: no $side path to [get_full_name $port]"
        }
        # the slack that the credit adds: the setup path's required time
        # rises by it, the hold path's falls
        set sign [expr {$side eq "max" ? 1 : -1}]
        lappend credit [format %.3f [expr {$sign * 1e12 * [[lindex $paths 0] crpr]}]]
      }
      lappend lines [format {  "%s": {"max_ps": %s, "min_ps": %s}} [get_full_name $port] {*}$credit]
    }
  }
  set out [open $::env(VIEW_CREDIT) w]
  puts $out "\{\n[join $lines ",\n"]\n\}"
  close $out
}

# the worst input and output path of each clock, in full
if {[info exists ::env(VIEW_PATHS)] && $::env(VIEW_PATHS) ne ""} {
  set chains_in {}
  set chains_out {}
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend chains_in "scan_in\[$chain\]"
    lappend chains_out "scan_out\[$chain\]"
  }
  set sides [list \
    clk [list in [concat {desc_valid desc_data[*] patch_valid patch_data[*] refined_ready fh_in_valid fh_in_data[*]} $chains_in] \
              out [concat {desc_ready patch_ready refined_valid refined_data[*] fh_out_valid fh_out_data[*]} $chains_out]] \
    cfg_clk {in {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]} out {reg_ack reg_rdata[*] scan_out[15]}}]
  set list_file $::env(VIEW_PATH_PORTS)
  if {[file exists $list_file]} {
    set handle [open $list_file]
    set chosen [read $handle]
    close $handle
  } else {
    set chosen {}
    dict for {clock entry} $sides {
      dict for {direction patterns} $entry {
        foreach side {max min} {
          set where [expr {$direction eq "in" ? "-from" : "-to"}]
          set paths [find_timing_paths $where [get_ports $patterns] -path_delay $side -group_path_count 1 -sort_by_slack]
          if {![llength $paths]} {
            error "read_views: no $side path $where the $direction ports of $clock"
          }
          set pin [get_property [lindex $paths 0] [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
          lappend chosen [list $clock $direction $side [get_full_name $pin]]
        }
      }
    }
    set handle [open $list_file w]
    puts $handle $chosen
    close $handle
  }
  set report [open $::env(VIEW_PATHS) w]
  close $report
  foreach entry $chosen {
    lassign $entry clock direction side port
    set where [expr {$direction eq "in" ? "-from" : "-to"}]
    set report [open $::env(VIEW_PATHS) a]
    puts $report "=== [file rootname [file tail $::env(VIEW_PATHS)]]: $clock $direction [dict get {max setup min hold} $side], port $port"
    close $report
    with_output_to_variable text {report_checks $where [get_ports $port] -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 2}
    set report [open $::env(VIEW_PATHS) a]
    puts $report $text
    close $report
  }
}
puts "read_views: $::env(VIEW_MODE) $corner written to $out_file"
