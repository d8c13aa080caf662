# gdr_top metal-only change, routing of the changed nets

source [file join [file dirname [info script]] setup.tcl]

foreach name {METAL_ECO_SCRATCH METAL_ECO_NETS METAL_ECO_ROUTED METAL_ECO_REPORTS PNR_HOOKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_route: set $name"
  }
}
file mkdir $::env(METAL_ECO_REPORTS)
source $::env(PNR_HOOKS)
set eco_bottom_layer met1
set eco_top_layer met3

# Read the LEFs with sign-off's antenna values, then the scratch DEF
# The scratch DEF is read rather than a database, because the router crashed on
# the saved database of the routed top.
read_lef $::tech_lef
foreach lef [cell_lefs_with_plain_diodes] {
  read_lef $lef
}
read_lef [sram_lef_with_antennas]
read_lef $chain_lef
read_def $::env(METAL_ECO_SCRATCH)
set block [ord::get_db_block]

# Read the changed nets
set changed {}
set in [open $::env(METAL_ECO_NETS)]
foreach line [split [read $in] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend changed $line
}
close $in
set nets {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name in $::env(METAL_ECO_SCRATCH)"
  }
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    error "eco_route: net $name is held or already wired"
  }
  lappend nets $net
}

# Count the held shapes, which must come out of routing as they went in
proc held_shapes {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      incr count [llength [$swire getWires]]
    }
  }
  return $count
}
set held_before [held_shapes $block]
puts "eco_route: [llength $nets] changed nets, $held_before held shapes"

# Route the changed nets on met1 to met3
set drc_report [file join $::env(METAL_ECO_REPORTS) eco_route_drc.rpt]
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer -clock $eco_bottom_layer-$eco_top_layer
set_nets_to_route $changed
global_route -congestion_report_file [file join $::env(METAL_ECO_REPORTS) eco_congestion.rpt] -verbose
route_changed_nets $drc_report $eco_bottom_layer $eco_top_layer
set violations [detailed_route_num_drvs]

# Split the violations into those of the changed nets and those among held shapes
# and cells alone, which the routed top had before the change
set changed_violations 0
set held_violations 0
set split_violations 0
set in [open $drc_report]
foreach line [split [read $in] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  set own 0
  set names {}
  foreach source [split [string trim $sources]] {
    if {[string match net:* $source]} {
      lappend names [string range $source 4 end]
    }
    if {[string match net:* $source] && [string range $source 4 end] in $changed} {
      set own 1
    }
  }
  # A net that keeps its wiring and its branch meet at the branch's old pin,
  # where the scratch DEF has them as two nets; in the spliced DEF they are one
  set stems [lsort -unique [lmap name $names { regsub {__branch$} $name {} }]]
  if {[llength $stems] == 1 && [$block findNet "[lindex $stems 0]__branch"] ne "NULL"} {
    incr split_violations
  } elseif {$own} {
    incr changed_violations
  } else {
    incr held_violations
  }
}
close $in
set listed [expr {$changed_violations + $held_violations + $split_violations}]
if {$listed != $violations} {
  error "eco_route: $drc_report lists $listed violations, the router $violations"
}

# Check the changed nets and the held shapes
set unrouted {}
set antennas 0
set report [open [file join $::env(METAL_ECO_REPORTS) eco_route_antenna.rpt] w]
foreach net $nets {
  # A net left with its driver alone (a spare gate's enable buffer once the
  # gate is opened) loses its wiring and gets none
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set count [check_antennas -net [$net getName]]
  puts $report "[$net getName] $count"
  incr antennas $count
}
close $report
set faults [wiring_faults]
set held_after [held_shapes $block]
puts "eco_route: router DRC count $violations, $changed_violations on the changed nets,\
  $held_violations among held shapes and cells alone, $split_violations where a kept net meets its branch"
puts "eco_route: antenna violations on the changed nets $antennas"
puts "eco_route: wiring faults $faults"
puts "eco_route: held shapes before $held_before, after $held_after"
write_def $::env(METAL_ECO_ROUTED)
puts "eco_route: wrote $::env(METAL_ECO_ROUTED)"

if {[llength $unrouted] || $changed_violations || $antennas || $faults || $held_after != $held_before} {
  puts "eco_route: FAIL [llength $unrouted] changed nets without wire ([join [lrange $unrouted 0 9]]),\
    $changed_violations DRC on the changed nets, $antennas antenna violations, $faults wiring faults,\
    held shapes $held_before before and $held_after after"
  exit 1
}
puts "eco_route: passed"
