# gdr_top scan chains

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir .. lib scan.tcl]
source [file join $flow_dir restitch.tcl]

open_top_stage pdn
read_constraints $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin, keeping its name and its region.
swap_scan_flops $scan_enable
global_connect

# first placement, to stitch by location
global_placement -density $scan_place_density -pad_left 1 -pad_right 1

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Follow a clock net up through clock gates to the register clock gate or the clock port.
proc clock_domain {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return core
    }
    if {[string match *u_reg_clock_gate* [$driver getName]]} {
      return reg
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return core
}

# scan flops by domain and sector
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  dict set flops [$inst getName] [list $inst [clock_domain [[$inst findITerm CLK] getNet]] [centre [$inst getBBox]]]
}

# Keep each synchronizer's first stage right ahead of its second stage, so no
# chain ends on a first stage and the first stage feeds nothing else.
set follower {}
dict for {name entry} $flops {
  if {![regexp {first} $name]} continue
  set q_net [[[lindex $entry 0] findITerm Q] getNet]
  set readers {}
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops [[$iterm getInst] getName]]} {
      lappend readers [[$iterm getInst] getName]
    }
  }
  if {[llength $readers] == 1} {
    dict set follower $name [lindex $readers 0]
  }
}
set followed [dict values $follower]

# units: single flops, or a synchronizer's two stages
set units {}
dict for {name entry} $flops {
  if {$name in $followed} continue
  set stages [list $name]
  if {[dict exists $follower $name]} {
    lappend stages [dict get $follower $name]
  }
  lappend units [list $stages [lindex $entry 1] [lindex $entry 2]]
}

# Chain 2K+j runs from scan_in[2K+j] straight into u_chainK's scan_in[j], as
# the RTL wires it, and from u_chainK's scan_out[j] through the top's flops to
# scan_out[2K+j]. The partition's pins then keep their RTL drivers, which the
# equivalence check compares. The partition's two chains are taken as equal,
# so the top segments are made equal too.
set capacity [expr {int(ceil([dict size $flops] / double($scan_chains)))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set sector [expr {$chain / 2}]
  set partition_pin($chain) [[$block findInst u_chain$sector] findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set start($chain) [centre [$partition_pin($chain) getBBox]]
  set finish($chain) [centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
  set members($chain) {}
  set length($chain) 0
}

proc add_unit {chain unit} {
  global members length
  lappend members($chain) $unit
  incr length($chain) [llength [lindex $unit 0]]
}

# Put every register-clock flop into chain 0 as one run. A lockup latch
# follows the run, because in shift the gated register clock and the core
# clock reach their flops at different times.
set remaining {}
foreach unit $units {
  if {[lindex $unit 1] eq "reg"} {
    add_unit 0 $unit
  } else {
    lappend remaining $unit
  }
}
set register_units $members(0)
set members(0) {}
puts "scan: $length(0) flops on the register clock"

# Split each sector's flops between its two chains from west to east, then
# give the shared logic to the nearest chain with room left.
for {set sector 0} {$sector < 4} {incr sector} {
  set west [expr {2 * $sector}]
  set east [expr {$west + 1}]
  set own [lsort -integer -index {2 0} [lsearch -all -inline -regexp -index {0 0} $remaining "^u_sector$sector\\."]]
  set half [expr {max(0, ([llength $own] + $length($east) - $length($west)) / 2)}]
  foreach unit [lrange $own 0 [expr {$half - 1}]] {
    add_unit $west $unit
  }
  foreach unit [lrange $own $half end] {
    add_unit $east $unit
  }
}
foreach unit [lsearch -all -inline -not -regexp -index {0 0} $remaining {^u_sector\d\.}] {
  set best -1
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$length($chain) >= $capacity} continue
    set far [distance [lindex $unit 2] $finish($chain)]
    if {$best < 0 || $far < $best_far} {
      set best $chain
      set best_far $far
    }
  }
  add_unit $best $unit
}

# Order units nearest first from a point. Returns the flop names and the last place.
proc nearest_order {units here} {
  set order {}
  while {[llength $units] > 0} {
    set nearest 0
    set best -1
    set index 0
    foreach unit $units {
      set far [distance $here [lindex $unit 2]]
      if {$best < 0 || $far < $best} {
        set best $far
        set nearest $index
      }
      incr index
    }
    set here [lindex $units $nearest 2]
    lappend order {*}[lindex $units $nearest 0]
    set units [lreplace $units $nearest $nearest]
  }
  return [list $order $here]
}

# Connect a flop's SCD to the chain and return the net on its Q, making one if Q is unused.
proc stitch {name previous} {
  global block
  set inst [$block findInst $name]
  [$inst findITerm SCD] connect $previous
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_$name"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain, nearest flop next, from the partition's pin to its port.
# Chain 0 takes the register-clock run and its lockup latch first, so that it
# still ends on a core flop, which the port budgets time against the mean
# core clock arrival.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [$partition_pin($chain) getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set here $start($chain)

  if {$chain == 0 && [llength $register_units]} {
    lassign [nearest_order $register_units $here] order here
    foreach name $order {
      set previous [stitch $name $previous]
    }
    set last [$block findInst [lindex $order end]]
    set lockup [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dlxtn_1] scan_lockup_0]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    set previous [odb::dbNet_create $block scan_lockup_0_q]
    [$lockup findITerm Q] connect $previous
    $lockup setLocation {*}[$last getLocation]
    $lockup setPlacementStatus PLACED
    puts "scan: lockup latch after [lindex $order end]"
  }

  lassign [nearest_order $members($chain) $here] order here
  foreach name $order {
    set previous [stitch $name $previous]
  }

  $port disconnect
  $port connect $previous

  # Rename the partition's net, which still carries the port's name, so that
  # the netlist does not join it to the port again.
  set partition_net [$partition_pin($chain) getNet]
  if {[$partition_net getName] eq [$port getName]} {
    $partition_net rename "scan_u_chain[expr {$chain / 2}]_out[expr {$chain % 2}]"
  }
  puts "scan: chain $chain has $length($chain) top flops after u_chain[expr {$chain / 2}]/scan_out\[[expr {$chain % 2}]\]"
}

# Where the settings ask for it, deal the chains again by place, as the place
# stage does on the final places, so that placement sees no long link
if {[info exists scan_link_cap]} {
  restitch_scan_chains $scan_chains 1e9
}
global_connect

save_stage scan
