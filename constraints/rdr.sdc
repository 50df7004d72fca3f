# mode: func or shift, from sign-off's SIGNOFF_MODE or the flow's SDC_MODE
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) ne ""} {
  set sdc_mode $::env(SDC_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
  error "rdr.sdc: unknown mode $sdc_mode"
}

# grade: the release at 1.125 GHz, or with RDR_GRADE = 1250 the 1.25 GHz
# speed grade, whose port budgets keep each interface's share of the cycle
# (specification, Speed grade); the register port's budget is on cfg_clk and
# the same in both
if {[info exists ::env(RDR_GRADE)]} {
  set sdc_grade $::env(RDR_GRADE)
} else {
  set sdc_grade ""
}
if {$sdc_grade eq ""} {
  set func_period 889
  set link_budget 355
  set refined_budget 445
  set fh_in_budget 400
  set fh_out_budget 445
} elseif {$sdc_grade eq "1250"} {
  set func_period 800
  set link_budget 320
  set refined_budget 400
  set fh_in_budget 360
  set fh_out_budget 400
} else {
  error "rdr.sdc: unknown grade $sdc_grade"
}
set reg_budget 2250

# clocks
if {$sdc_mode eq "func"} {
  set clk_period $func_period
  set cfg_period 5000
} else {
  set clk_period 10000
  set cfg_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode pins
# test_mode and scan_en are static within a mode, so case analysis holds them
# and selects the functional or the shift paths
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memory has a typical view only, so it takes twice the cells' derate;
# its checks are derated late only, since an early derate would shrink hold
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# descriptor and patch links
set link_in [get_ports {desc_valid desc_data[*] patch_valid patch_data[*]}]
set link_out [get_ports {desc_ready patch_ready}]
set_input_delay {*}$clk_outside -max $link_budget $link_in
set_input_delay {*}$clk_outside -min 0 $link_in
set_output_delay {*}$clk_outside -max $link_budget $link_out
set_output_delay {*}$clk_outside -min 0 $link_out

# refined detections
set refined_in [get_ports refined_ready]
set refined_out [get_ports {refined_valid refined_data[*]}]
set_input_delay {*}$clk_outside -max $refined_budget $refined_in
set_input_delay {*}$clk_outside -min 0 $refined_in
set_output_delay {*}$clk_outside -max $refined_budget $refined_out
set_output_delay {*}$clk_outside -min 0 $refined_out

# fronthaul pass-through
set fh_in [get_ports {fh_in_valid fh_in_data[*]}]
set fh_out [get_ports {fh_out_valid fh_out_data[*]}]
set_input_delay {*}$clk_outside -max $fh_in_budget $fh_in
set_input_delay {*}$clk_outside -min 0 $fh_in
set_output_delay {*}$clk_outside -max $fh_out_budget $fh_out
set_output_delay {*}$clk_outside -min 0 $fh_out

# register port
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max $reg_budget $reg_in
set_input_delay {*}$cfg_outside -min 0 $reg_in
set_output_delay {*}$cfg_outside -max $reg_budget $reg_out
set_output_delay {*}$cfg_outside -min 0 $reg_out

# scan ports
# chains 0 to 14 shift on clk and chain 15 on cfg_clk; the ports keep a fifth
# of the period outside in both modes, since the scan-data pins have setup
# checks whatever scan_en is
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max [expr {0.2 * $clk_period}] $scan_clk_in
set_input_delay {*}$clk_outside -min 0 $scan_clk_in
set_output_delay {*}$clk_outside -max [expr {0.2 * $clk_period}] $scan_clk_out
set_output_delay {*}$clk_outside -min 0 $scan_clk_out
set_input_delay {*}$cfg_outside -max [expr {0.2 * $cfg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max [expr {0.2 * $cfg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n and cfg_rst_n are asynchronous and enter only the first stage of their
# reset synchronizers (and the bypass in test mode); the bound keeps the wire
# short, and hold means nothing for an asynchronous input
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] $cfg_period
set_false_path -hold -from [get_ports cfg_rst_n]

# register port crossing
# request and acknowledge pass two-flop synchronizers, and address, write data
# and read data stay stable for at least two cycles of the receiving clock
# before they are sampled; a bound of one clk period keeps the skew between
# the bits well under that, and hold does not apply across the domains
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
