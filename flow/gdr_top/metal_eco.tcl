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
# Wire that a spare of each kind may drive: um, Manhattan from its place to
# each load's, summed. At ss the weakest (NOR2, NAND2 and the AND-OR-invert,
# with two transistors in series) reach 0.75 ns of slew at about 110 um of
# routed wire, and the inverter, the select and the flop's output at about
# 220 um (run mo-7, whose NOR2 drove 157 um at 1.047 ns and AND-OR-invert 138
# um at 0.879 ns); routes run a third longer than the distance between the
# cells. The limits leave a quarter of the slew limit or more.
set eco_drive_limit {nor2 50 nand2 50 aoi21 50 inv 100 mux2 100 flop 100 buf2 300 buf6 600}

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

# The mapping: the change's cells, the places of the base's nets that they use
# and the free spares go to the mapping script, which searches a mapping (or,
# with ECO_ASSIGNMENT, checks a given one) and fails where a cell lies over the
# limit from a source or load or drives more wire than its kind may.
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_point {point} {
  format {[%.3f, %.3f]} {*}$point
}

# Fixed places of a net: the driver of a net of the base, and the cells whose
# pin the change moves onto a net of its own
proc fixed_points {name} {
  set points {}
  if {[dict exists $::sources $name]} {
    foreach iterm [[dict get $::sources $name] getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found && [$iterm isOutputSignal]} {
        lappend points [list [spare_um $x] [spare_um $y]]
      }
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

set output_pins {Y X Q}
set cell_lines {}
set nets {}
foreach cell $cells {
  lassign $cell name kind pins
  set pin_lines {}
  foreach {pin net} $pins {
    lappend pin_lines "\[[json_string $pin], [json_string $net], [json_string [expr {$pin in $output_pins ? {out} : {in}}]]\]"
    dict set nets $net 1
  }
  lappend cell_lines "    {\"name\": [json_string $name], \"kind\": [json_string $kind], \"pins\": \[[join $pin_lines {, }]\]}"
}
set fixed_lines {}
foreach net [dict keys $nets] {
  set points [fixed_points $net]
  if {[llength $points]} {
    lappend fixed_lines "    [json_string $net]: \[[join [lmap point $points { json_point $point }] {, }]\]"
  }
}
# A spare flop's group is its spare gate: each gate that the change opens
# clocks every flop behind it, so the mapping opens as few as it can
set spare_lines {}
dict for {kind insts} $free {
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set group [expr {$kind eq "flop" ? [format {, "group": %s} [json_string [[flop_gate $inst] getName]]] : ""}]
    lappend spare_lines [format {    {"name": %s, "kind": %s, "x": %.3f, "y": %.3f%s}} \
      [json_string [$inst getName]] [json_string $kind] $x $y $group]
  }
}
set drive_lines [lmap {kind um} $eco_drive_limit { format {%s: %.1f} [json_string $kind] $um }]
set problem [file join $out_dir spare_problem.json]
set out [open $problem w]
puts $out "{\n  \"limit\": $spare_limit,\n  \"drive\": {[join $drive_lines {, }]},"
puts $out "  \"cells\": \[\n[join $cell_lines ",\n"]\n  \],"
puts $out "  \"fixed\": {\n[join $fixed_lines ",\n"]\n  },"
puts $out "  \"spares\": \[\n[join $spare_lines ",\n"]\n  \]\n}"
close $out

set python [expr {[info exists ::env(ECO_PYTHON)] ? $::env(ECO_PYTHON) : "python3"}]
set mapping [file join $out_dir spare_assignment.txt]
set command [list $python [file join $flow_dir .. .. scripts eco_map.py] $problem --out $mapping \
  --report [file join $out_dir spare_map.txt]]
if {[info exists ::env(ECO_ASSIGNMENT)] && $::env(ECO_ASSIGNMENT) ne ""} {
  lappend command --assignment $::env(ECO_ASSIGNMENT)
}
set status [catch {exec {*}$command 2>@1} result]
puts $result
if {$status} {
  error "metal eco: the mapping failed"
}
set assigned [dict create]
set in [open $mapping r]
foreach line [split [string trim [read $in]] \n] {
  lassign $line name spare
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "metal eco: the mapping names $spare, which is no instance"
  }
  dict set assigned $name $inst
}
close $in
if {[dict size $assigned] != [llength $cells]} {
  error "metal eco: the mapping holds [dict size $assigned] of [llength $cells] cells"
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

# Diode round: where the routed change still broke the antenna rule, each net
# listed in ECO_DIODE_NETS gets the free spare diode nearest to its gate pins,
# since a new diode would change the base. A net with no free diode within
# ECO_DIODE_LIMIT um of a gate stops the stage.
set diodes {}
if {[info exists ::env(ECO_DIODE_NETS)] && $::env(ECO_DIODE_NETS) ne ""} {
  set diode_limit [expr {[info exists ::env(ECO_DIODE_LIMIT)] ? $::env(ECO_DIODE_LIMIT) : 50.0}]
  set in [open $::env(ECO_DIODE_NETS)]
  set diode_nets [lsearch -all -inline -not -regexp [split [string trim [read $in]] "\n"] {^(#.*)?$}]
  close $in
  set free_diodes {}
  foreach inst [expr {[dict exists $free diode] ? [dict get $free diode] : {}}] {
    if {[[$inst findITerm DIODE] getNet] eq "NULL"} {
      lappend free_diodes $inst
    }
  }
  foreach name $diode_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "metal eco: diode round: no net $name"
    }
    set gates {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gates [inst_centre [$iterm getInst]]
      }
    }
    if {![llength $gates]} {
      error "metal eco: diode round: net $name reaches no gate"
    }
    set best ""
    foreach inst $free_diodes {
      set here [inst_centre $inst]
      set far [tcl::mathfunc::min {*}[lmap gate $gates { point_distance $here $gate }]]
      if {$best eq "" || $far < $best_far} {
        set best $inst
        set best_far $far
      }
    }
    if {$best eq "" || $best_far > $diode_limit} {
      error [format "metal eco: diode round: no free spare diode within %.0f um of a gate of %s" $diode_limit $name]
    }
    set free_diodes [lsearch -all -inline -not -exact $free_diodes $best]
    $best setDoNotTouch 0
    [$best findITerm DIODE] connect $net
    mark_changed $net
    lappend diodes [$best getName]
    puts [format "metal eco: diode round: %s on %s, %.1f um from a gate" [$best getName] $name $best_far]
  }
}

# The changed nets keep their old wiring here. The routing stage holds every
# other net and lays these again.
set out [open [file join $out_dir eco_cells.txt] w]
puts $out [join [concat [lmap inst [dict values $assigned] { $inst getName }] [dict keys $opened] $diodes] \n]
close $out
set out [open [file join $out_dir changed_nets.txt] w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
write_def [file join $out_dir patched.def]
puts "metal eco: [dict size $changed] nets changed, written to [file join $out_dir patched.def]"
