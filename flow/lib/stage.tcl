# Stage procedures

proc stage_path {name {suffix odb}} {
  file join $::build_dir $name.$suffix
}

proc report_path {name} {
  file mkdir [file join $::build_dir reports]
  file join $::build_dir reports $name
}

# Load the kit and the database that an earlier stage saved.
proc open_stage {previous {with_sram 0}} {
  read_libraries $with_sram
  read_db [stage_path $previous]
  set_corner_rc
  puts "[clock format [clock seconds] -format %T] opened [stage_path $previous]"
}

# Save the database, and a DEF where a later tool reads one.
proc save_stage {name {with_def 0}} {
  write_db [stage_path $name]
  if {$with_def} {
    write_def [stage_path $name def]
  }
  puts "[clock format [clock seconds] -format %T] saved [stage_path $name]"
}

# Read an SDC, failing on any object query that matches nothing.
# OpenSTA only warns on such names, which would hide a constraint that has gone stale.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_loose_QUERY {*}$args]
      if {"-quiet" ni $args && ![llength $found]} {
        error "QUERY [join $args] matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_loose_$query ::$query
  }
  if {$failed} {
    error "reading $sdc: $message"
  }
  apply_kit_derates
  puts "read $sdc"
}

# Count the instances whose supply pins are not on a supply net.
proc unconnected_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr count
      }
    }
  }
  return $count
}
