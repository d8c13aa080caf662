# gdr_top ECO: saturating counters

source [file join [file dirname [info script]] setup.tcl]

set ::corners [list $slow_corner $fast_corner]
open_top_stage final
set ::clock_tree_built 1
read_constraints $func_sdc

set eco_dir [file join $::root build gdr_top_saturate]
file mkdir $eco_dir
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sectors 4
set added {}
set touched [dict create]

# Note every start cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Find a register's output net by its RTL name, with the database's escapes left out
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_DFF\w*$} [$inst getName] -> name]} {
    dict lappend registers [string map {\\ {}} $name] $inst
  }
}
proc register_inst {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "saturate: expected one register $name"
  }
  return [lindex [dict get $registers $name] 0]
}
proc register_net {name} {
  set net [[register_inst $name] findITerm Q]
  if {[$net getNet] eq "NULL"} {
    error "saturate: register $name drives nothing"
  }
  return [$net getNet]
}

# The logic pins that a net feeds, through buffers and inverters, each with the
# number of inversions on the way. Scan inputs and the added gates are left
# out, so the scan path keeps its own buffers and inverters.
proc logic_sinks {net {parity 0}} {
  global added
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] in {SCD SCE}} continue
    set inst [$iterm getInst]
    if {$inst in $added} continue
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|clkbuf)_\d+$} $master]} {
      lappend sinks {*}[logic_sinks [[$inst findITerm X] getNet] $parity]
    } elseif {[regexp {__(inv|clkinv)_\d+$} $master]} {
      lappend sinks {*}[logic_sinks [[$inst findITerm Y] getNet] [expr {!$parity}]]
    } else {
      lappend sinks [list $iterm $parity]
    }
  }
  return $sinks
}

# Middle of the cells that drive the nets
proc drivers_center {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Add one gate at an anchor, by default the middle of the cells that drive its inputs
proc add_gate {name master inputs {anchor {}}} {
  global db block added touched
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  if {$anchor eq {}} {
    set anchor [drivers_center [dict values $inputs]]
  }
  place_in_fill $inst {*}$anchor
  dict set touched [$output getName] $output
  lappend added $inst
  return $output
}

# Middle of some cells
proc cells_center {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Carry a net to a far anchor through buffers at most a set length apart
# The first buffer sits at the net's driver, so the driver only sees a short stub.
proc far_branch {name net anchor} {
  global dbu
  set step [expr {400.0 * $dbu}]
  lassign [drivers_center [list $net]] x0 y0
  lassign $anchor x1 y1
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $step)))}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
    set net [add_gate ${name}_$i buf_4 [list A $net] [list $x $y]]
  }
  return $net
}

# AND of many nets, four at a time
# The last gate drives a long wire to the counter's enable or D logic, so it is
# the strong one.
proc and_tree {name nets} {
  set level 0
  while {[llength $nets] > 1} {
    set next {}
    set drive [expr {[llength $nets] <= 4 ? 4 : 1}]
    for {set i 0} {$i < [llength $nets]} {incr i 4} {
      set group [lrange $nets $i [expr {$i + 3}]]
      set size [llength $group]
      if {$size == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set pins [lmap pin [lrange {A B C D} 0 [expr {$size - 1}]] net $group { list $pin $net }]
      lappend next [add_gate ${name}_${level}_[expr {$i / 4}] and${size}_$drive [concat {*}$pins]]
    }
    set nets $next
    incr level
  }
  return [lindex $nets 0]
}

# Move a net's logic loads to a new driver, the inverted loads to its inverse
proc move_sinks {from to name} {
  global touched
  set sinks [logic_sinks $from]
  if {![llength $sinks]} {
    error "saturate: [$from getName] feeds no logic"
  }
  set inverse {}
  foreach sink $sinks {
    lassign $sink iterm parity
    set old [$iterm getNet]
    if {$parity && $inverse eq {}} {
      set inverse [add_gate ${name}_inverse inv_2 [list A $to] [cells_center [list [$iterm getInst]]]]
    }
    $iterm disconnect
    $iterm connect [expr {$parity ? $inverse : $to}]
    dict set touched [$old getName] $old
  }
}

source [file join [file dirname [info script]] eco_fill.tcl]

# Build the change for each sector, for the router to take up incrementally
# The event counter's increment is held off once the count is all ones. The
# overflow counter loads all ones whenever its upper thirty bits are all ones
# and the two-bit sum below them carries out, unless the clear acts at the same
# edge, which it does on the first core cycle of its strobe. The carry is
# formed beside the adder, so the adder's own path only gains the OR in front
# of each D pin. The increment's flops are far from the counter, so buffers
# carry the new branch there.
global_route -start_incremental
for {set sector 0} {$sector < $sectors} {incr sector} {
  set counter u_counters.g_sector\[$sector\]
  set events {}
  set overflows {}
  set overflow_flops {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend events [register_net $counter.events\[$bit\]]
    lappend overflows [register_net $counter.overflows\[$bit\]]
    lappend overflow_flops [register_inst $counter.overflows\[$bit\]]
  }
  set event_seen [register_net u_sector$sector.u_input.event_seen]
  set add_name u_sector$sector.u_input.overflow_add
  set add0 [register_net $add_name\[0\]]
  set add1 [register_net $add_name\[1\]]
  set clear_seen [register_net u_counters.clear_seen]
  set clear_strobe [register_net u_registers.counter_clear\[$sector\]]
  set prefix eco_saturate_$sector
  set added_before [llength $added]

  # event counter
  set events_full [and_tree ${prefix}_events_full $events]
  set event_logic [cells_center [lmap sink [logic_sinks $event_seen] { [lindex $sink 0] getInst }]]
  set events_full [far_branch ${prefix}_events_full_buffer $events_full $event_logic]
  set event_far [far_branch ${prefix}_event_seen_buffer $event_seen $event_logic]
  set event_count [add_gate ${prefix}_event_count and2b_2 [list A_N $events_full B $event_far] $event_logic]
  move_sinks $event_seen $event_count ${prefix}_event_count

  # overflow counter
  set upper_full [and_tree ${prefix}_upper_full [lrange $overflows 2 end]]
  set middle [cells_center $overflow_flops]
  set add0_far [far_branch ${prefix}_add0_buffer $add0 $middle]
  set add1_far [far_branch ${prefix}_add1_buffer $add1 $middle]
  set low_carry [add_gate ${prefix}_low_carry and2_1 [list A [lindex $overflows 0] B $add0_far] $middle]
  set carry [add_gate ${prefix}_carry maj3_1 [list A [lindex $overflows 1] B $add1_far C $low_carry] $middle]
  set no_clear [add_gate ${prefix}_no_clear nand2b_1 [list A_N $clear_seen B $clear_strobe] $middle]
  set all_ones [add_gate ${prefix}_all_ones and3_4 [list A $no_clear B $upper_full C $carry] $middle]
  set bit 0
  foreach flop $overflow_flops {
    set pin [$flop findITerm D]
    set sum [$pin getNet]
    set next [add_gate ${prefix}_bit$bit or2_1 [list A $sum B $all_ones] [cells_center [list $flop]]]
    $pin disconnect
    $pin connect $next
    incr bit
  }
  puts "saturate: sector $sector changed, [expr {[llength $added] - $added_before}] gates"
}
puts "saturate: [llength $added] gates added"

# Check, route and fill
finish_eco saturate $before $touched $eco_dir

# Time what the change touched, on placement estimates
# Sign-off's extraction times the result in full after this stage.
estimate_parasitics -placement
set ends {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ends [sta::db_to_sta_net [$iterm getNet]]
    }
  }
}
report_checks -path_delay max -through $ends -format end -digits 3
report_checks -path_delay min -through $ends -format end -digits 3
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "saturate: whole top setup %.3f ns, hold %.3f ns after the change" $setup $hold]

# Save the ECO's database
write_db [file join $eco_dir final.odb]
write_def [file join $eco_dir final.def]
puts "saturate: saved [file join $eco_dir final.odb], [llength $added] gates, $freed fill cells freed"
