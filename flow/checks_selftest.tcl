source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl
read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
stage_parasitics
set block [ord::get_db_block]
set missed {}

proc expect_failure {what script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "flow check self-test $what: caught: $message"
  } else {
    puts "flow check self-test $what: MISSED"
    lappend ::missed $what
  }
}

check_macros
check_supplies selftest_clean

# each damage below must stop its check

# the constraints given have lost the output delays of refined_
expect_failure "unconstrained outputs" { check_constraints selftest }

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_echo3.* [$inst getName]]} { set memory $inst }
}
lassign [$memory getLocation] x y
$memory setPlacementStatus PLACED
$memory setLocation [expr {$x + 100}] $y
$memory setPlacementStatus FIRM
expect_failure "macro off its grid" { check_macros }
$memory setPlacementStatus PLACED
$memory setLocation $x $y
$memory setOrient MX
$memory setPlacementStatus FIRM
expect_failure "macro turned" { check_macros }

set cell [lindex [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}] 0]
[$cell findITerm VDD] disconnect
expect_failure "supply pin off its net" { check_supplies selftest }

if {[llength $missed]} {
  error "flow check self-test missed: $missed"
}
puts "flow check self-test: every fault was caught"
