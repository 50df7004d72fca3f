source [file join [file dirname [info script]] backend.tcl]

read_db $build_dir/final.odb
set views $::env(VIEWS)
file mkdir $views

if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/rdr.lef
  exit
}

# The view's SDC has no driving cells: a driver on the clock ports would be
# counted into every arc of the model.
set corner $::env(VIEW)
stage_parasitics
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
report_clock_latency
write_timing_model -corner $corner -library_name rdr_$corner -cell_name rdr $views/rdr_$corner.lib
