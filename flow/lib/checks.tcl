# Layout checks that stop the flow

# A spare flop whose clock the mode holds constant, by its own pin or by the
# flop that drives a scan input
proc shut_spare_flop {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  if {$pin eq "SCD" && ![string match spare_*_flop_* $name]} {
    set net [[$inst findITerm SCD] getNet]
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      return 0
    }
  }
  if {![string match spare_*_flop_* [$inst getName]]} {
    return 0
  }
  expr {[sta::pin_sim_logic_value [sta::db_to_sta_pin [$inst findITerm CLK]]] in {0 1}}
}

# Run every check and fail with a list of what broke.
proc run_checks {} {
  set failures {}

  # Find unconstrained endpoints and other gaps
  # Where the mode shuts the spare flops' gates, their clock pins are unclocked,
  # and their scan inputs and that of the flop after them in the chain are
  # timed in shift only. These are passed over; every other item fails.
  with_output_to_variable setup_text {check_setup -verbose}
  set sections {}
  set passed_over 0
  foreach line [split [string trim $setup_text] \n] {
    if {![regexp {^\s} $line]} {
      lappend sections [list $line 0 {}]
    } elseif {[llength $sections]} {
      lassign [lindex $sections end] header count items
      incr count
      if {[regexp {^\s+(\S+)/(CLK|SCD)$} $line -> name pin] && [shut_spare_flop $name $pin]} {
        incr passed_over
      } else {
        lappend items $line
      }
      lset sections end [list $header $count $items]
    }
  }
  if {$passed_over} {
    puts "check_setup: $passed_over pins of spare flops behind a shut gate, or fed by one, passed over"
  }
  foreach section $sections {
    lassign $section header count items
    if {$count == 0 || [llength $items]} {
      puts [join [concat [list $header] $items] \n]
      lappend failures "check_setup: $header"
    }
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
