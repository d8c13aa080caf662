# Asynchronous clear and preset arcs, functional mode

# Time the clear and preset arcs of the flops that the register reset drives,
# which the timer leaves out unless told. The register reset clears THRESHOLD
# and SECTOR_ENABLE at a reg_clk edge while the core domain runs, and core flops
# take the cleared values at the next core edge, so these paths need setup and
# hold like any other. test_mode holds the reset inactive, so the test modes
# have no such paths.
set ::sta_preset_clear_arcs_enabled 1

# Find the flops whose asynchronous pin the register reset flop reaches through logic
set register_reset_flop {}
set register_names [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  dict set register_names $name 1
  if {[string match *u_clock_reset*reg_reset_active* $name]} {
    lappend register_reset_flop $cell
  }
}
if {[llength $register_reset_flop] != 1} {
  error "clear_arcs.sdc: expected one register reset flop, found [llength $register_reset_flop]"
}
set queue {}
foreach pin [get_pins -of_objects $register_reset_flop -filter "direction == output"] {
  lappend queue [get_nets -of_objects $pin]
}
set seen [dict create]
set register_reset_names [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $register_names $name]} {
      if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
        dict set register_reset_names $name 1
      }
      continue
    }
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    # An output that drives nothing has no net.
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ni {{} NULL}} {
        lappend queue $next
      }
    }
  }
}
if {![dict size $register_reset_names]} {
  error "clear_arcs.sdc: the register reset reaches no asynchronous pin"
}

# SECTOR_ENABLE's preset acts only as the register reset starts, and the same
# edge forces config_ready low through a timed path. The sector input ignores
# SECTOR_ENABLE while config_ready is low (proved by make formal-sector-enable),
# so the preset's value reaches no core register in that cycle. Its hold, and its
# paths to the register clock's flops, stay timed.
set sector_enable_flops {}
foreach cell [all_registers -cells] {
  if {[string match *u_registers.sector_enable* [get_full_name $cell]]} {
    lappend sector_enable_flops $cell
  }
}
if {[llength $sector_enable_flops] != 4} {
  error "clear_arcs.sdc: expected four SECTOR_ENABLE flops, found [llength $sector_enable_flops]"
}
set sector_enable_outputs [get_pins -of_objects $sector_enable_flops -filter "direction == output"]
set_false_path -setup -from $register_reset_flop -through $sector_enable_outputs -to [get_clocks core_clk]

# Leave every other clear and preset arc out, as the timer's default has them.
# The core reset's assertion reaches the far registers through a reset tree
# sized for recovery, several nanoseconds after the next core edge. A register
# that it clears is held cleared while the reset lasts, or holds data whose
# valid flag, pointer or count it clears, and is loaded again before that data
# is read. The registers behind the kept-track outputs and the register clock's
# divide flop are the exceptions, whose arcs core_reset_arcs.sdc gives back on
# the tops that read it. s_axi_aresetn sets the pending flag asynchronously. The
# flag feeds two synchronizers, and every AXI output that it masks is already
# masked by the port itself, on paths that the port's bound times.
set core_reset_clear {}
set core_reset_preset {}
foreach cell [all_registers -cells] {
  if {[dict exists $register_reset_names [get_full_name $cell]]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    switch -- [get_property $pin lib_pin_name] {
      RESET_B { lappend core_reset_clear $cell }
      SET_B { lappend core_reset_preset $cell }
    }
  }
}
if {[llength $core_reset_clear]} {
  set_disable_timing -from RESET_B $core_reset_clear
}
if {[llength $core_reset_preset]} {
  set_disable_timing -from SET_B $core_reset_preset
}
