# Synthesis

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top [setting SYNTH_TOP]
set sources [setting SYNTH_SOURCES]
set libraries [setting SYNTH_LIBS]
set tech_lef [setting SYNTH_TECH_LEF]
set sdc [setting SYNTH_SDC]
set sdc_dir [setting SYNTH_SDC_DIR /opt/signoff]
set netlist [setting SYNTH_NETLIST]
set stages [setting SYNTH_STAGES]
set report [setting SYNTH_REPORT]
set dont_use [setting SYNTH_DONT_USE none]
set dont_touch [setting SYNTH_DONT_TOUCH none]
set keep_modules [setting SYNTH_KEEP_MODULES none]

set_thread_count [setting THREADS 4]

# Read libraries and sources
# The slow corner comes first, since the first Liberty sets the units; macros' views last.
foreach library $libraries {
  read_liberty $library
}
if {$dont_use ne "none"} {
  set_dont_use $dont_use
}
read_lef -tech $tech_lef
read_rtl -top $top {*}$sources

# Keep every register of the source
# Signoff's register check pairs flops by name, so constant or equal registers must stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the named modules, so that their cells carry the instance path into the layout
if {$keep_modules ne "none"} {
  set_keep_hierarchy $keep_modules
}

link_design $top
read_sdc -read_dir $sdc_dir $sdc

# Keep instantiated clock gates that are always enabled
if {$dont_touch ne "none"} {
  set_dont_touch [get_cells $dont_touch]
}

synthesize -stages $stages

# Write the netlist and reports
write_netlist -flat -paths $netlist
report_cell_usage -flat > $report
report_design_area >> $report
report_wns -max >> $report
report_tns -max >> $report
report_checks -path_count 5 >> $report
report_design_area
report_wns -max
