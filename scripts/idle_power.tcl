# Netlists and flat power of both levels

set step $::env(IDLE_STEP)
set netlists $::env(IDLE_NETLISTS)
file mkdir $netlists

set ::block power
source flow/lib/setup.tcl

# Write a level's netlist from its final database, without fill, decap and tap cells
if {$step eq "netlist"} {
  set level $::env(IDLE_LEVEL)
  read_db $::env(IDLE_DB)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $netlists $level.v]
  puts "idle_power: wrote [file join $netlists $level.v] from $::env(IDLE_DB)"
  exit
}

if {$step ne "power"} {
  error "idle_power: unknown step '$step'"
}
set out_dir $::env(IDLE_RESULTS)
file mkdir $out_dir

# Read the typical corner and both netlists, linked with the hierarchy kept
read_liberty [cell_liberty tt_025C_1v80]
read_liberty [file join $::sram_dir lib ${::sram_name}_TT_1p8V_25C.lib]
read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::sram_lef
read_verilog [file join $netlists gdr_chain.v]
read_verilog [file join $netlists gdr_top.v]
link_design -hier gdr_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name =~ gdr_chain*" u_chain?] {get_full_name $cell}]]
if {$partitions ne {u_chain0 u_chain1 u_chain2 u_chain3}} {
  error "idle_power: expected the partitions u_chain0 to u_chain3, found '$partitions'"
}

# Read sign-off's typical parasitics of each level
read_spef $::env(IDLE_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(IDLE_CHAIN_SPEF)
}
report_parasitic_annotation -report_unannotated > [file join $out_dir annotation.rpt]

# Read the top's functional constraints on the built tree, at the 10 ns core clock
set ::env(CORE_PERIOD_NS) 10.0
set ::clock_tree_built 1
read_sdc $::env(IDLE_SDC)
set_propagated_clock [all_clocks]

# Give each pin the activity of its own name or else of its net
# Each line of the file holds a name, its transitions per ns and its duty.
set activity [dict create]
set in [open $::env(IDLE_ACTIVITY)]
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] name density duty
  dict set activity $name [list $density $duty]
}
close $in
puts "idle_power: [dict size $activity] activities from $::env(IDLE_ACTIVITY)"

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

set groups [dict create]
set pins 0
set missed {}
foreach pin [get_pins -hierarchical *] {
  set inst [$pin instance]
  if {[$inst liberty_cell] eq "NULL" || [$pin is_pwr_gnd]} continue
  set net [$pin net]
  if {$net eq "NULL"} continue
  incr pins
  set name [plain $pin]
  if {![dict exists $activity $name]} {
    set name [plain $net]
  }
  if {[dict exists $activity $name]} {
    dict lappend groups [dict get $activity $name] $pin
  } else {
    lappend missed [plain $pin]
  }
}
set ports [dict create]
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  set name [plain $port]
  if {[dict exists $activity $name]} {
    dict lappend ports [dict get $activity $name] $port
  }
}
dict for {values objects} $groups {
  lassign $values density duty
  set_power_activity -pins $objects -density $density -duty $duty
}
dict for {values objects} $ports {
  lassign $values density duty
  set_power_activity -input_ports $objects -density $density -duty $duty
}
set out [open [file join $out_dir coverage.txt] w]
puts $out "pins $pins"
puts $out "annotated [expr {$pins - [llength $missed]}]"
foreach name [lrange $missed 0 49] {
  puts $out "missed $name"
}
close $out
puts "idle_power: activity on [expr {$pins - [llength $missed]}] of $pins cell pins"

# Write every cell's power
set out [open [file join $out_dir instances.tsv] w]
puts $out [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
foreach inst [get_cells -hierarchical *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $out [join [list [plain $inst] [get_property $inst ref_name] {*}$power] "\t"]
}
close $out
report_power -digits 4 > [file join $out_dir power.rpt]
puts "idle_power: wrote [file join $out_dir instances.tsv]"
