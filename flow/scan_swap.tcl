source [file join [file dirname [info script]] scan_lib.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
set keep_plain [reset_sync_flops]
puts "scan swap: [llength $keep_plain] reset synchronizer flops stay plain: $keep_plain"
if {[llength $keep_plain] < 2} {
  error "scan swap: expected the flops of two reset synchronizers"
}

# DFFHQNxN becomes SDFHxN, both QN only; SI stays open until stitching
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
  if {[$inst getName] in $keep_plain} continue
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "no scan twin for $master" }
  # the twin has two more pins, so the cell is made anew under its own name
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $term] connect $net }
  }
  [$inst findITerm SE] connect $scan_en_net
  incr swapped
}
global_connect
set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
puts "scan swap: $swapped flops swapped, $left plain flops left"
if {$left != [llength $keep_plain]} {
  error "scan swap: $left plain flops left for [llength $keep_plain] synchronizer flops"
}
