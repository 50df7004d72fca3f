source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/checks.tcl
set out_dir $::env(SAT_BUILD)
set started [clock milliseconds]

# the spliced layout: the patched design with the changed nets' new wiring
read_def $out_dir/spliced.def

# fill around the new cells, as the finish stage fills; the start, read
# for its timing, keeps its own
if {$::env(FILL_CELLS) ne ""} {
  filler_placement $::env(FILL_CELLS)
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement
check_supplies final

# the database and DEF go out before extraction, as in the finish stage
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
puts [format "elapsed sat_finish %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
