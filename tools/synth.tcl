lassign $argv out_dir lanes sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir $out_dir/stages

# libraries at SS, LVT first
foreach vt {L R SL} {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  foreach group {SIMPLE_ AO_ OA_} {
    read_liberty $lib_dir/asap7sc7p5t_${group}${tag}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# cells
# flip-flops are LVT and only those with a scan twin (DFFHQNx1 to x3), so the
# swap to SDFH keeps size and polarity; scan flops and clock gates come from
# the layout flow or the RTL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count 8

# design, with the grade's defines, if any
set rtl_options {}
if {[info exists ::env(RDR_DEFINES)]} {
  foreach name $::env(RDR_DEFINES) {
    lappend rtl_options -define $name
  }
}
if {$lanes ne "default"} {
  lappend rtl_options -parameter LANES=$lanes
}
read_rtl -top rdr {*}$rtl_options {*}$rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .
link_design rdr
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/synth.v
