source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl
source $build_dir/plan.tcl

read_verilog $build_dir/synth.v
link_design rdr
read_sdc $::env(SDC_FILE)
stage_parasitics

initialize_floorplan -die_area $plan_die -core_area $plan_core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# memories by master and name
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set name [$inst getName]
  if {![regexp {u_(echo|res)(\d+)\.} $name -> kind index]} {
    error "memory $name matches no slot"
  }
  set slot $kind$index
  if {![dict exists $plan_macros $slot] || $slot in $placed} {
    error "memory $name has no free slot $slot"
  }
  lassign [dict get $plan_macros $slot] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $slot
}
if {[llength $placed] != [dict size $plan_macros]} {
  error "placed [llength $placed] memories for [dict size $plan_macros] slots"
}

# keep-outs: rows stop short of every macro, wider on the pin side
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $plan_halo_pin -halo_width_y $plan_halo_other

source $flow_dir/pdn.tcl

# pins
foreach pin $plan_pins {
  lassign $pin name layer x y size
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

source $flow_dir/scan_swap.tcl
source $flow_dir/spares.tcl
global_connect
check_macros

save_stage floorplan
