# gdr_top metal-only change on spare cells

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir .. lib spares.tcl]
source [file join $flow_dir overflow_status.tcl]

# With ECO_MAP_ONLY the change is only mapped onto the spares and reported, as
# release 1.5's sign-off does before the base is final.
set map_only [expr {[info exists ::env(ECO_MAP_ONLY)] && $::env(ECO_MAP_ONLY)}]
set start_db [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : [stage_path final]}]
set out_dir [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : [file join $build_dir eco]}]
file mkdir $out_dir
set spare_limit [expr {[info exists ::env(ECO_SPARE_LIMIT)] ? $::env(ECO_SPARE_LIMIT) : 150.0}]

read_libraries 1
read_db $start_db
set block [ord::get_db_block]

# Sources
set sources [dict create]

# The one instance whose name, without the escapes that the netlist writer puts
# before brackets, matches a glob pattern in which brackets stand for themselves
proc find_instance {pattern} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $glob [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "metal eco: [llength $found] instances match $pattern"
  }
  $::block findInst [lindex $found 0]
}

proc eco_source {name pattern pin} {
  set net [[[find_instance $pattern] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal eco: $pattern/$pin is on no net"
  }
  dict set ::sources $name $net
}

proc eco_port_buffer {name port} {
  set net [[$::block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { $iterm getInst }]
  if {[llength $loads] != 1} {
    error "metal eco: port $port drives [llength $loads] cells, not its buffer alone"
  }
  dict set ::sources $name [[[lindex $loads 0] findITerm X] getNet]
}

# Cells of the change
set cells {}
set moves {}

proc eco_cell {name kind pins} {
  lappend ::cells [list $name $kind $pins]
}

proc eco_move {pattern pin net} {
  lappend ::moves [list [find_instance $pattern] $pin $net]
}

overflow_status_sources
overflow_status_cells
puts "metal eco: [dict size $sources] source nets, [llength $cells] cells, [llength $moves] pins moved"

# Free spares by kind: a cell whose output is open, or a flop whose data pin is
# still on its cluster's tie
proc free_spare {inst kind} {
  if {$kind eq "flop"} {
    return [string match spare_*_low [[[$inst findITerm D] getNet] getName]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set free [dict create]
set avoid [expr {[info exists eco_avoid] ? $eco_avoid : {}}]
foreach inst [$block getInsts] {
  if {[$inst getName] in $avoid} continue
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind] && [free_spare $inst $kind]} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  puts "metal eco: [llength $insts] free spare $kind cells"
}

# Places of the change's pins on a net, other than the cell's own: the driver of
# a net of the base, and the cells of the change and moved pins on the net
proc net_points {name self} {
  set points {}
  if {[dict exists $::sources $name]} {
    foreach iterm [[dict get $::sources $name] getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found && [$iterm isOutputSignal]} {
        lappend points [list [spare_um $x] [spare_um $y]]
      }
    }
  }
  foreach {cell pin} [expr {[dict exists $::users $name] ? [dict get $::users $name] : {}}] {
    if {$cell ne $self && [dict exists $::assigned $cell]} {
      lappend points [inst_centre [dict get $::assigned $cell]]
    }
  }
  foreach move $::moves {
    lassign $move inst pin net
    if {$net eq $name} {
      lappend points [inst_centre $inst]
    }
  }
  return $points
}

# Which cells of the change use each net
set users [dict create]
foreach cell $cells {
  lassign $cell name kind pins
  foreach {pin net} $pins {
    dict lappend users $net $name $pin
  }
}

# Map each cell onto a free spare of its kind near its sources and loads, flops
# first, then the cells in the order given
set assigned [dict create]
set report {}
set order [concat [lsearch -all -inline -index 1 $cells flop] [lsearch -all -inline -not -index 1 $cells flop]]
foreach pass {1 2 3} {
  foreach cell $order {
    lassign $cell name kind pins
    set points {}
    foreach {pin net} $pins {
      lappend points {*}[net_points $net $name]
    }
    if {![llength $points]} {
      error "metal eco: $name has no placed source or load"
    }
    if {$pass > 1} {
      dict lappend free $kind [dict get $assigned $name]
    }
    # Within the limit the shortest wires win, by the sum of the squared
    # distances to the cell's sources and loads; past it, the nearest farthest one
    set best ""
    foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
      set here [inst_centre $inst]
      set distances [lmap point $points { point_distance $here $point }]
      set far [tcl::mathfunc::max {*}$distances]
      set cost [expr {$far <= $spare_limit ? [tcl::mathop::+ {*}[lmap d $distances { expr {$d * $d} }]] : 1e9 + $far}]
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_far $far
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "metal eco: no free spare $kind for $name"
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    dict set assigned $name $best
    dict set distance $name $best_far
  }
}

# Farthest source or load of a cell on a spare, with the others where they are
proc cell_far {cell inst} {
  lassign $cell name kind pins
  set points {}
  foreach {pin net} $pins {
    lappend points {*}[net_points $net $name]
  }
  set here [inst_centre $inst]
  tcl::mathfunc::max {*}[lmap point $points { point_distance $here $point }]
}

proc neighbours {cell} {
  set names [list [lindex $cell 0]]
  foreach {pin net} [lindex $cell 2] {
    foreach {user user_pin} [dict get $::users $net] {
      lappend names $user
    }
  }
  lmap name [lsort -unique $names] { lsearch -inline -index 0 $::cells $name }
}

# While the worst cell is over the limit, move it or a cell that shares a net
# with it onto another free spare, where that lowers the worst distance among them
for {set round 0} {$round < 100} {incr round} {
  set worst [lindex [lsort -real -decreasing -stride 2 -index 1 [dict get $distance]] 0]
  if {[dict get $distance $worst] <= $spare_limit} break
  set group [neighbours [lsearch -inline -index 0 $cells $worst]]
  set best_value [tcl::mathfunc::max {*}[lmap cell $group { cell_far $cell [dict get $assigned [lindex $cell 0]] }]]
  set best_move {}
  foreach cell $group {
    lassign $cell name kind pins
    set current [dict get $assigned $name]
    foreach inst [dict get $free $kind] {
      dict set assigned $name $inst
      set value [tcl::mathfunc::max {*}[lmap other $group { cell_far $other [dict get $assigned [lindex $other 0]] }]]
      if {$value < $best_value - 0.1} {
        set best_value $value
        set best_move [list $name $kind $inst]
      }
    }
    dict set assigned $name $current
  }
  if {![llength $best_move]} break
  lassign $best_move name kind inst
  dict lappend free $kind [dict get $assigned $name]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
  dict set assigned $name $inst
  foreach cell $cells {
    dict set distance [lindex $cell 0] [cell_far $cell [dict get $assigned [lindex $cell 0]]]
  }
}

# Report the mapping, and fail where a cell lies too far from its nets
set over 0
set lines {}
foreach cell $cells {
  lassign $cell name kind pins
  set far [dict get $distance $name]
  lappend lines [format "%-20s %-6s %-22s %7.1f um" $name $kind [[dict get $assigned $name] getName] $far]
  if {$far > $spare_limit} {
    incr over
  }
}
set out [open [file join $out_dir spare_map.txt] w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
set worst [tcl::mathfunc::max {*}[dict values $distance]]
puts [format "metal eco: %d cells on spares of %d clusters, farthest source or load %.1f um (limit %.0f um)" \
  [llength $cells] [llength [lsort -unique [lmap inst [dict values $assigned] { regsub {_[a-z0-9]+_\d+$} [$inst getName] {} }]]] \
  $worst $spare_limit]
if {$over} {
  error "metal eco: $over cells lie over $spare_limit um from a source or load"
}
if {$map_only} {
  puts "metal eco: mapped only"
  exit
}

# Connect the spares
# A spare's inputs leave their tie for the change's nets, and its output drives
# its net. A flop's gate is opened by moving its enable to the cluster's high tie.
set changed [dict create]
proc eco_net {name} {
  if {[dict exists $::sources $name]} {
    return [dict get $::sources $name]
  }
  set net [$::block findNet eco_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco_$name]
  }
  return $net
}

proc mark_changed {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}

# The spare gate in front of a flop, through the leaf buffers and any padding
proc flop_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match *sdlclkp* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "metal eco: no spare gate in front of [$flop getName]"
}

# The high tie of the cluster nearest a cell
proc nearest_high {inst} {
  set here [inst_centre $inst]
  set best ""
  foreach tie [$::block getInsts] {
    if {![regexp {^(spare_\d+)_tie_0$} [$tie getName] -> cluster]} continue
    set far [point_distance $here [inst_centre $tie]]
    if {$best eq "" || $far < $best_far} {
      set best [$::block findNet ${cluster}_high]
      set best_far $far
    }
  }
  return $best
}

# Spares and their tie nets may be changed now
foreach inst [dict values $assigned] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_high$} [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set opened [dict create]

# An output that is already on a net (a spare flop's Q, which carries the scan
# chain on) keeps it, and the change's net is that net
foreach cell $cells {
  lassign $cell name kind pins
  set inst [dict get $assigned $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set sources $net_name [$iterm getNet]
    }
  }
}

foreach cell $cells {
  lassign $cell name kind pins
  set inst [dict get $assigned $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    mark_changed [$iterm getNet]
    set net [eco_net $net_name]
    $iterm connect $net
    mark_changed $net
  }
  if {$kind eq "flop"} {
    set gate [flop_gate $inst]
    if {![dict exists $opened [$gate getName]]} {
      $gate setDoNotTouch 0
      set high [nearest_high $gate]
      mark_changed [[$gate findITerm GATE] getNet]
      [$gate findITerm GATE] connect $high
      mark_changed $high
      dict set opened [$gate getName] [$high getName]
      puts "metal eco: [$gate getName] opened by [$high getName]"
    }
  }
}
foreach move $moves {
  lassign $move inst pin net_name
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  mark_changed [$iterm getNet]
  set net [eco_net $net_name]
  $iterm connect $net
  mark_changed $net
}

# The changed nets keep their old wiring here. The routing stage holds every
# other net and lays these again.
set out [open [file join $out_dir eco_cells.txt] w]
puts $out [join [concat [lmap inst [dict values $assigned] { $inst getName }] [dict keys $opened]] \n]
close $out
set out [open [file join $out_dir changed_nets.txt] w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
write_def [file join $out_dir patched.def]
puts "metal eco: [dict size $changed] nets changed, written to [file join $out_dir patched.def]"
