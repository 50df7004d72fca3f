# Extraction of a routed layout as sign-off extracts it: OpenRCX with the
# kit's rules and, on every cut layer, the via resistance of the kit's RC
# settings (kohm there, ohm in the database). The router's own extraction
# gives other port slacks, by up to 11.4 ps (run record "Timing models").
# The DEF comes in, since OpenROAD reads no database of the router's.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(RCX_DEF)

set vias 0
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $settings
if {$vias == 0} {
  error "rcx: no via resistance read from $platform/setRC.tcl"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
