# gdr_top port budgets after the tree

# The reference pin of each mode's core clock budgets, as its SDC chose it
set ::port_references [dict create]

# Note the reference that the last SDC read gave the core clock's port budgets.
proc note_port_reference {mode} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built || ![info exists ::core_reference]} {
    return
  }
  dict set ::port_references $mode $::core_reference
}

# The scenes of a loaded mode
proc mode_scenes {mode} {
  if {$mode eq "func"} {
    return $::corners
  }
  lmap corner $::corners { expr {"${mode}_$corner"} }
}

# The reference pin's early and late arrival of the core clock's rising edge in a scene, or empty
proc reference_arrival {scene pin} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Fail where a mode's port budgets count from no register, or from one that the
# mode's clock does not reach. The helper that the SDC sources chooses among the
# registers that any loaded scene clocks, so a spare flop, clocked in shift
# alone, was once chosen for capture. The ports were then timed from the ideal
# edge, and hold repair padded them by the whole insertion at ff.
proc check_port_references {} {
  if {![dict size $::port_references]} {
    error "ports: no mode noted its port reference after the tree"
  }
  foreach {mode reference} $::port_references {
    set at [lsearch -exact $reference -reference_pin]
    if {$at < 0} {
      error "ports: mode $mode times its ports from the ideal clock edge ($reference); the SDC found no propagated register arrival"
    }
    set pin [lindex $reference [expr {$at + 1}]]
    set name [get_full_name $pin]
    set_mode $mode
    foreach scene [mode_scenes $mode] {
      set arrival [reference_arrival $scene $pin]
      if {![llength $arrival]} {
        error "ports: mode $mode counts its port budgets from $name, which the clock does not reach in scene $scene"
      }
      puts [format "ports: %s counts from %s, %.3f ns at %s" $mode $name [lindex $arrival 1] $scene]
    }
  }
  set_mode func
}

# Write the hold slack at the fast corner as repair is about to see it: each
# mode's port reference, and every endpoint within a slack bound with the
# startpoint of its worst path.
proc write_hold_view {path {bound 1.0}} {
  set out [open $path w]
  puts $out "kind\tmode\tstart\tend\tslack_ns"
  foreach {mode reference} $::port_references {
    set at [lsearch -exact $reference -reference_pin]
    set scene [lindex [mode_scenes $mode] end]
    if {$at < 0} {
      puts $out "reference\t$mode\tideal\t-\t-"
      continue
    }
    set pin [lindex $reference [expr {$at + 1}]]
    set arrival [reference_arrival $scene $pin]
    set late [expr {[llength $arrival] ? [lindex $arrival 1] : "unclocked"}]
    puts $out "reference\t$mode\t[get_full_name $pin]\t$scene\t$late"
  }
  foreach mode [dict keys $::port_references] {
    set scene [lindex [mode_scenes $mode] end]
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $bound]
    foreach end $ends {
      puts $out [format "end\t%s\t%s\t%s\t%.4f" $mode [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    puts "ports: [llength $ends] endpoints of $mode within $bound ns of hold at $scene"
  }
  close $out
  set_mode func
  puts "ports: wrote $path"
}
