source [file join [file dirname [info script]] common.tcl]
source $flow_dir/reports.tcl
source $flow_dir/checks.tcl
set_thread_count $::env(THREADS)

read_db $build_dir/floorplan.odb
read_sdc $::env(SDC_FILE)
stage_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF*_R DFF*_SL SDF*_R SDF*_SL DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# the pass-through registers go to the margins first and stay there while
# the rest is placed; a first placement places the flops for the chains
source $flow_dir/passthru_place.tcl
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed 1
source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed 1
passthru_release

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 30
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
check_constraints place
check_macros
check_supplies place
report_stage place
save_stage place
