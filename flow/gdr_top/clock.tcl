# gdr_top clock tree procedures

proc is_clock_path_cell {master} {
  regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate4sd\d|sdlclkp)_\d+$} [$master getName]
}

# Register, latch and macro clock pins behind a clock net, through buffers,
# inverters, delay cells and, unless told not to, clock gates.
proc clock_sinks {net {through_gates 1}} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![is_clock_path_cell $master] || (!$through_gates && [string match *sdlclkp* [$master getName]])} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc is_partition_pin {iterm} {
  expr {[[[$iterm getInst] getMaster] getName] eq "gdr_chain"}
}

proc is_sram_pin {iterm} {
  expr {[[[$iterm getInst] getMaster] getName] eq $::sram_name}
}

# Values of a one-dimensional Liberty table at x, clamped to its ends.
proc table_value {index values x} {
  if {$x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}

# Clock tree delay inside the partition from its Liberty view, the rising
# edge of min_clock_tree_path or max_clock_tree_path at an input slew in ns.
proc partition_insertion {lib kind slew} {
  set in [open $lib]
  set text [read $in]
  close $in
  # The pattern names braces by code (x7b, x7d) to keep this body's braces balanced.
  set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]*)\"\\)"
  if {![regexp $pattern $text -> template values]} {
    error "partition_insertion: no ${kind}_clock_tree_path in $lib"
  }
  if {![regexp "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
    error "partition_insertion: no template $template in $lib"
  }
  table_value [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,] $slew
}

# A name for new cells and nets made from an instance's name, without the
# escaped brackets, which the parasitics writer mangles.
proc plain_name {name} {
  regsub -all {[][\\]+} $name _ name
  return $name
}

proc sta_pin {iterm} {
  sta::db_to_sta_pin $iterm
}

# Latest rising clock arrival at a sink, with the partition's own tree added
# at its clock pin.
proc sink_arrival {iterm {chain_lib ""}} {
  set pin [sta_pin $iterm]
  set arrival [get_property $pin arrival_max_rise]
  if {[is_partition_pin $iterm] && $chain_lib ne ""} {
    set arrival [expr {$arrival + [partition_insertion $chain_lib max [get_property $pin slew_max_rise]]}]
  }
  return $arrival
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of flops, SRAMs and partitions. A latch's enable is left out,
# since its latest rising arrival is that of the closing edge.
set clock_pin_names {CLK clk0 clk1 clk}

# Mean arrival behind a cell's output at the slow corner, the partition's tree
# included. A cell that drives only a port gives the arrival at its output.
proc cell_arrival {inst} {
  set arrivals {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [clock_sinks [$output getNet]] {
      if {[[$iterm getMTerm] getName] in $::clock_pin_names} {
        lappend arrivals [sink_arrival $iterm $::chain_slow_lib]
      }
    }
    if {![llength $arrivals] && [llength [[$output getNet] getBTerms]]} {
      lappend arrivals [get_property [sta_pin $output] arrival_max_rise]
    }
  }
  mean $arrivals
}

# Stack delay cells in front of a cell's clock input, and note them in
# clock_cells. Each one drives a single pin, so every cell of a kind adds about
# the same delay.
proc pad_cell {inst cell count} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm A]
  }
  set box [$inst getBBox]
  set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
  set name [plain_name [$inst getName]]_pad
  for {set i 0} {$i < $count} {incr i} {
    set pad [insert_buffer -buffer_cell $cell -load_pins [sta_pin $pin] -buffer_name $name -net_name ${name}_out \
      -location $location]
    lappend ::clock_cells [sta::sta_to_db_inst $pad]
  }
}

# Buffers that drive register or SRAM clock pins, those at the partitions'
# pins and the forwarded clock's port buffer: the ends of the tree where delay
# cells can still go.
proc tree_ends {} {
  set ends {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] in $::clock_pin_names && ![is_clock_path_cell [[$iterm getInst] getMaster]]} {
        lappend ends $inst
        break
      }
    }
  }
  return [concat $ends [forwarded_clock_buffers]]
}

# Buffers, delay cells and gates of the clock network, from the clk pin down
proc clock_tree_cells {} {
  set cells {}
  set seen {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_clock_path_cell [$inst getMaster]] || [dict exists $seen $inst]} continue
      dict set seen $inst 1
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# Cells of the clock network that drive a port (the forwarded register clock)
proc forwarded_clock_buffers {} {
  set buffers {}
  foreach inst [clock_tree_cells] {
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# The spare gates' enables, held at 1 while the tree is balanced and trimmed,
# so that their branches are timed and lined up like every other gated branch.
# Function holds them shut.
proc spare_gate_enables {} {
  get_pins -quiet spare_clock_*/GATE
}

proc open_spare_gates {} {
  set pins [spare_gate_enables]
  if {[llength $pins]} {
    set_case_analysis 1 $pins
    puts "clock: [llength $pins] spare gates timed as open"
  }
}

proc shut_spare_gates {} {
  set pins [spare_gate_enables]
  if {[llength $pins]} {
    unset_case_analysis $pins
  }
}
