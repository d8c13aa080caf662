# gdr_top ECO: kept-track outputs cleared at a clock edge

source [file join [file dirname [info script]] setup.tcl]

foreach name {CLEAR_OUT CLEAR_REGISTERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "output_clear: set $name"
  }
}
set eco_dir $::env(CLEAR_OUT)
set expected $::env(CLEAR_REGISTERS)
file mkdir $eco_dir

set ::corners [list $slow_corner $fast_corner]
open_top_stage final
set ::clock_tree_built 1
read_constraints $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added {}
set touched [dict create]

# Note every start cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Find the registers that drive the kept-track outputs, back through logic
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [regexp {^out_(data|sector|event|last|valid)} [$bterm getName]]} {
    lappend ports $bterm
  }
}
set queue [lmap bterm $ports { $bterm getNet }]
set seen [dict create]
set registers {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
puts "output_clear: [llength $ports] output ports, [llength $registers] registers drive them"
if {[llength $registers] != $expected} {
  error "output_clear: expected $expected registers behind the kept-track outputs, found [llength $registers]"
}

# Check that each is a flop with a clear and no preset
set flops {}
foreach inst $registers {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$inst findITerm SET_B] ne "NULL" || [$inst findITerm D] eq "NULL"} {
    error "output_clear: [$inst getName] ([[$inst getMaster] getName]) is not a flop with a clear alone"
  }
  if {[$reset getNet] eq "NULL"} {
    error "output_clear: [$inst getName] has no net on its clear"
  }
  lappend flops $inst
}

source [file join [file dirname [info script]] eco_fill.tcl]

# Middle of a cell
proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Add one cell at an anchor, with its inputs and one new output net
proc add_cell {name master output_pin inputs anchor {pad 0}} {
  global db block added touched
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
  set output [odb::dbNet_create $block ${name}_$output_pin]
  [$inst findITerm $output_pin] connect $output
  place_in_fill $inst {*}$anchor $pad
  dict set touched [$output getName] $output
  lappend added $inst
  return $output
}

# Gate each D pin with the core reset net that cleared the flop, and tie its
# clear off. The flop's clock gate is open in reset, so the flop takes 0 at the
# edge after the reset takes effect. Flops within 40 um share a tie cell, at
# most 12 to a cell, so the tie nets stay short.
global_route -start_incremental
set tie_reach [expr {int(40.0 * $dbu)}]
set tie_loads 12
set ties {}
set index 0
foreach flop [lsort -command {apply {{a b} {
    lassign [cell_center $a] ax ay
    lassign [cell_center $b] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
  }}} $flops] {
  set data_pin [$flop findITerm D]
  set reset_pin [$flop findITerm RESET_B]
  set data [$data_pin getNet]
  set reset [$reset_pin getNet]
  set anchor [cell_center $flop]

  set gated [add_cell eco_clear_gate_$index and2_1 X [list A $data B $reset] $anchor]
  $data_pin disconnect
  $data_pin connect $gated

  set tie {}
  foreach entry $ties {
    lassign $entry net x y loads
    if {$loads < $tie_loads && abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1]) <= $tie_reach} {
      set tie $entry
      break
    }
  }
  if {$tie eq {}} {
    set net [add_cell eco_clear_tie_[llength $ties] conb_1 HI {} $anchor 1]
    set tie [list $net {*}$anchor 0]
    lappend ties $tie
  }
  set position [lsearch -exact $ties $tie]
  lset ties $position 3 [expr {[lindex $tie 3] + 1}]
  $reset_pin disconnect
  $reset_pin connect [lindex $tie 0]
  dict set touched [$reset getName] $reset
  incr index
}
puts "output_clear: [llength $flops] flops gated, [llength $ties] tie cells, [llength $added] cells added"

# Check, route and fill
finish_eco output_clear $before $touched $eco_dir

# Time the gated flops on placement estimates
# Sign-off's extraction times the result in full after this stage.
estimate_parasitics -placement
set data_pins [lmap flop $flops { get_pins -of_objects [get_cells [$flop getName]] -filter "lib_pin_name == D" }]
report_checks -path_delay max -to $data_pins -format end -digits 3
report_checks -path_delay min -to $data_pins -format end -digits 3
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "output_clear: whole top setup %.3f ns, hold %.3f ns after the change" $setup $hold]

# Save the ECO's database
write_db [file join $eco_dir final.odb]
write_def [file join $eco_dir final.def]
puts "output_clear: saved [file join $eco_dir final.odb], [llength $added] cells, $freed fill cells freed"
