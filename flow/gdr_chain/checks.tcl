# gdr_chain layout checks

source flow/gdr_chain/setup.tcl
source flow/lib/checks.tcl
open_stage place

# Pick the mode, or a test's constraints and edit
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set sdc [set sdc_$mode]
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
read_constraints $sdc
if {[info exists ::env(CHECK_EDIT)]} {
  puts "applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

puts "checking the placed layout in mode $mode"
run_checks
