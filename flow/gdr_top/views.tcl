# gdr_top views for hand-off

source flow/gdr_top/setup.tcl

# Load one corner alone
# With several loaded, every view gets the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
if {$corner ni $::corners} {
  error "VIEW_CORNER must be one of $::corners"
}
set ::corners [list $corner]
open_top_stage final
set ::clock_tree_built 1

# Read the constraints without the port drivers
# A shipped model holds no driver, so that the chip's own counts once. The mode's file
# sources the common part from its own folder, so both are copied, filtered.
set views_dir [file join $::build_dir views]
file mkdir $views_dir
proc copy_without_drivers {source target} {
  set in [open $source]
  set lines [lsearch -all -inline -not -regexp [split [read $in] "\n"] {^\s*set_driving_cell\s}]
  close $in
  set out [open $target w]
  puts $out [join $lines "\n"]
  close $out
}
copy_without_drivers [file join $root constraints gdr_top_common.sdc] [file join $views_dir gdr_top_common.sdc]
set view_sdc [file join $views_dir gdr_top_func_$corner.sdc]
copy_without_drivers $func_sdc $view_sdc
read_constraints $view_sdc

# Extract the routed wires with the corner's rules
set rules [file join $::rules_dir rules.openrcx.sky130A.[dict get $::corner_rc $corner].calibre]
extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing model
write_timing_model -corner $corner -library_name gdr_top_$corner -cell_name gdr_top \
  [file join $views_dir gdr_top_$corner.lib]

# Write the abstract, the netlist and the parasitics once, in the slow corner's session
if {$corner eq $slow_corner} {
  write_abstract_lef [file join $views_dir gdr_top.lef]
  write_verilog [file join $views_dir gdr_top.v]
}
write_spef [file join $views_dir gdr_top_$corner.spef]
