# Timing of a level at the points of its Liberty view

set level $::env(VIEW_LEVEL)
if {$level ni {gdr_chain gdr_top}} {
  error "VIEW_LEVEL must be gdr_chain or gdr_top"
}
source flow/$level/setup.tcl

# Load the one corner of the view
# The top reads the SRAM's view and the partition's, as the session that wrote its view did.
set corner $::env(VIEW_CORNER)
if {$corner ni $::corners} {
  error "VIEW_CORNER must be one of $::corners"
}
set ::corners [list $corner]
if {$level eq "gdr_top"} {
  read_libraries 1
  read_liberty -corner $corner [dict get $chain_libs $corner]
} else {
  read_libraries
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Read the comparison point
set clock_slew ""
set data_slew ""
set loads {}
set in [open $::env(VIEW_POINT)]
foreach line [split [read $in] "\n"] {
  switch -- [lindex $line 0] {
    clock_slew { set clock_slew [lindex $line 1] }
    data_slew { set data_slew [lindex $line 1] }
    load { dict set loads [lindex $line 1] [lindex $line 2] [lindex $line 3] }
    "" {}
    default { error "unknown line in $::env(VIEW_POINT): $line" }
  }
}
close $in
if {$clock_slew eq "" || $data_slew eq ""} {
  error "$::env(VIEW_POINT) gives no clock_slew or data_slew"
}

# The clock of the clk port
# The top's generated clocks follow it, and a forwarded clock's output port is no data output.
set clock {}
foreach candidate [all_clocks] {
  if {![get_property $candidate is_generated]} {
    lappend clock $candidate
  }
}
if {[llength $clock] != 1} {
  error "expected one clock from a port, found [llength $clock]"
}
set clock_ports [get_ports [get_full_name [get_property $clock sources]]]
set inputs [all_inputs -no_clocks]
set outputs {}
foreach port [all_outputs] {
  if {![llength [get_property $port clocks]]} {
    lappend outputs $port
  }
}

# Time every port from the clock edge itself
# A view's arcs hold no uncertainty, and each port is timed against the clock at its own pin.
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs
set_input_transition $clock_slew $clock_ports
set_input_transition $data_slew $inputs

set out [open $::env(VIEW_OUT) w]
puts $out "corner $corner"
puts $out "period [get_property $clock period]"

proc slack {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  format %.6f $value
}

# Setup and hold slack of the inputs, with the constraints' derates
foreach port $inputs {
  foreach edge {rise fall} {
    puts $out "input [get_full_name $port] $edge [slack $port slack_max_$edge] [slack $port slack_min_$edge]"
  }
}

# Delays without derates
# A view's delay arcs are derated by the design that reads it, so they carry none of their own.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Clock tree, earliest and latest register, inside the partitions too
with_output_to_variable latency {report_clock_latency -clock [get_name $clock] -include_internal_latency -digits 6}
set edge ""
foreach line [split $latency "\n"] {
  if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} continue
  if {$edge ne "" && [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} $line -> early late]} {
    puts $out "clock_tree $edge $early $late"
    set edge ""
  }
}

# Clock to output slack, each edge at its own load
# An output that the view gives no arc keeps the constraints' load, and is timed
# to show whether it should have one.
foreach edge {rise fall} {
  foreach port $outputs {
    set name [get_full_name $port]
    if {[dict exists $loads $edge $name]} {
      set_load [dict get $loads $edge $name] $port
    }
  }
  foreach port $outputs {
    puts $out "output [get_full_name $port] $edge [slack $port slack_max_$edge] [slack $port slack_min_$edge]"
  }
}
close $out
puts "view timing: wrote $::env(VIEW_OUT)"
