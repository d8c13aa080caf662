# Layout checks that stop the flow

# Run every check and fail with a list of what broke.
proc run_checks {} {
  set failures {}

  # Find unconstrained endpoints and other gaps
  with_output_to_variable setup_text {check_setup -verbose}
  if {[string trim $setup_text] ne ""} {
    puts $setup_text
    lappend failures "check_setup: [lindex [split [string trim $setup_text] \n] 0]"
  }

  # Check the placement
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }

  # Check the supply nets and pins
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend failures "check_power_grid [$net getName]: $message"
    }
  }
  set open_pins [unconnected_supply_pins]
  if {$open_pins} {
    lappend failures "$open_pins supply pins on no supply net"
  }

  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures]} {
    error "[llength $failures] layout checks failed"
  }
  puts "layout checks passed"
}
