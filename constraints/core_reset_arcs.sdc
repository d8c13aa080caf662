# Core reset clear arcs that are timed, functional mode

# Read after clear_arcs.sdc, which leaves the core reset's clear and preset arcs
# out. The receiver of the kept-track stream keeps running through a core reset,
# so every register behind the kept-track outputs gets its arcs back, and any
# output that the core reset clears asynchronously is timed to the next edge.
# The output clear ECO ties these clears off and clears the registers at a
# clock edge, which leaves no such path. The register clock's divide flop gets
# its arcs back too: its clear must close the register clock gate before the
# next edge, or the register domain would take values that the core reset is
# clearing.

# Find the registers behind the kept-track outputs, back through logic
set register_names [dict create]
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] $cell
}
set queue {}
foreach port [get_ports {out_data* out_sector* out_event* out_last out_valid}] {
  if {[get_property $port direction] eq "output"} {
    lappend queue [get_nets [get_full_name $port]]
  }
}
if {[llength $queue] != 76} {
  error "core_reset_arcs.sdc: expected 76 kept-track outputs, found [llength $queue]"
}
set seen [dict create]
set output_registers {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[dict exists $register_names $name]} {
      lappend output_registers $cell
      continue
    }
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set next [get_nets -quiet -of_objects $input]
      if {$next ni {{} NULL}} {
        lappend queue $next
      }
    }
  }
}
if {![llength $output_registers]} {
  error "core_reset_arcs.sdc: no register drives the kept-track outputs"
}

# Find the register clock's divide flop
set divide_flop {}
foreach cell [all_registers -cells] {
  if {[string match *u_clock_reset*reg_clock_enable* [get_full_name $cell]]} {
    lappend divide_flop $cell
  }
}
if {[llength $divide_flop] != 1} {
  error "core_reset_arcs.sdc: expected one register clock divide flop, found [llength $divide_flop]"
}

# Give their clear and preset arcs back
foreach cell [concat $output_registers $divide_flop] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port in {RESET_B SET_B}} {
      unset_disable_timing -from $port $cell
    }
  }
}
