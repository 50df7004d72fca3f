# worst setup and hold slack of each port group and of each unit, on a stage's
# database with the router's extraction at the slow and fast corners; the
# worst path of each port group is written in full
source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/reports.tcl
set stage $::env(PORT_STAGE)
read_db $build_dir/$stage.odb
stage_parasitics
if {[file exists $build_dir/$stage.spef]} {
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$stage.spef
  }
} else {
  estimate_parasitics -placement
}
read_constraints

set groups [dict create \
  link_in {in {desc_valid desc_data[*] patch_valid patch_data[*]}} \
  link_out {out {desc_ready patch_ready}} \
  refined_in {in {refined_ready}} \
  refined_out {out {refined_valid refined_data[*]}} \
  fh_in {in {fh_in_valid fh_in_data[*]}} \
  fh_out {out {fh_out_valid fh_out_data[*]}} \
  reg_in {in {reg_req reg_write reg_addr[*] reg_wdata[*]}} \
  reg_out {out {reg_ack reg_rdata[*]}}]
set out [open $::env(PORT_OUT) w]
set paths [open [file rootname $::env(PORT_OUT)].paths.txt w]
puts $out [format "%-12s %-6s %10s %10s" group corner setup_ps hold_ps]
foreach {group entry} $groups {
  lassign $entry direction patterns
  set ports [get_ports $patterns]
  foreach corner $corners {
    set row {}
    foreach side {max min} {
      if {$direction eq "in"} {
        set found [find_timing_paths -from $ports -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
      } else {
        set found [find_timing_paths -to $ports -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
      }
      set worst 1e30
      foreach path $found { set worst [expr {min($worst, [get_property $path slack])}] }
      lappend row $worst
      if {$side eq "max" && $corner eq "slow"} {
        puts $paths "# $group, setup at $corner"
        if {$direction eq "in"} {
          with_output_to_variable text {report_checks -from $ports -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1}
          puts $paths $text
        } else {
          with_output_to_variable text {report_checks -to $ports -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1}
          puts $paths $text
        }
      }
    }
    puts $out [format "%-12s %-6s %10.1f %10.1f" $group $corner {*}$row]
  }
}
close $out
close $paths
report_units [file rootname $::env(PORT_OUT)].units.txt
