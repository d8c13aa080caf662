# Flat timing of both levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs $::env(FLAT_INPUTS)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
puts "flat_timing: $mode at $corner"

# Read the kit, the SRAM view and both netlists
set ::block checks
source flow/lib/setup.tcl
read_liberty [cell_liberty $corner]
read_liberty [file join $::sram_dir lib ${::sram_name}_TT_1p8V_25C.lib]
read_lef $::tech_lef
foreach lef $::cell_lefs {
  read_lef $lef
}
read_lef $::sram_lef
read_verilog [file join $inputs gdr_chain netlist.v]
read_verilog [file join $inputs gdr_top netlist.v]

# Link with the hierarchy kept, which read_spef -path needs
link_design -hier gdr_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name =~ gdr_chain*" u_chain?] {get_full_name $cell}]]
if {$partitions ne {u_chain0 u_chain1 u_chain2 u_chain3}} {
  error "flat_timing: expected the partitions u_chain0 to u_chain3, found '$partitions'"
}

# Read each level's parasitics
read_spef [file join $inputs gdr_top $corner.spef]
foreach partition $partitions {
  read_spef -path $partition [file join $inputs gdr_chain $corner.spef]
}
report_parasitic_annotation > [file join $out_dir annotation.rpt]

# Read the top's constraints on the built tree
# The port budgets then count from the mean register arrival, partitions' flops included.
set ::clock_tree_built 1
read_sdc [file join constraints gdr_top_$mode.sdc]
if {$mode eq "func"} {
  read_sdc [file join constraints clear_arcs.sdc]
}
# A top whose kept-track outputs clear at a clock edge times the core reset's
# arcs into them, as its sign-off does
set core_reset_arcs [expr {$mode eq "func" && [info exists ::env(FLAT_CORE_RESET_ARCS)] && $::env(FLAT_CORE_RESET_ARCS) eq "1"}]
if {$core_reset_arcs} {
  read_sdc [file join constraints core_reset_arcs.sdc]
}
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  read_sdc $::env(FLAT_EXTRA_SDC)
  puts "flat_timing: read $::env(FLAT_EXTRA_SDC) as well"
}
set_propagated_clock [all_clocks]

# Worst slack and total negative slack
set summary [open [file join $out_dir summary.txt] w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "setup_wns [sta::worst_slack -max]"
puts $summary "setup_tns [sta::total_negative_slack -max]"
puts $summary "hold_wns [sta::worst_slack -min]"
puts $summary "hold_tns [sta::total_negative_slack -min]"
puts $summary "core_reset_arcs [expr {$core_reset_arcs ? "timed" : "untimed"}]"
close $summary

# Worst paths overall
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > [file join $out_dir setup_ends.rpt]
report_checks -path_delay min -group_path_count 10 -format end -digits 3 > [file join $out_dir hold_ends.rpt]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > [file join $out_dir setup_paths.rpt]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > [file join $out_dir hold_paths.rpt]

# Worst paths from the register reset through the flops' clear and preset arcs
# A path that starts at the reset flop and passes another register's output can
# only have come through that register's asynchronous pin.
if {$mode eq "func"} {
  set reset_flops {}
  foreach cell [all_registers -cells] {
    if {[string match *u_clock_reset*reg_reset_active* [get_full_name $cell]]} {
      lappend reset_flops $cell
    }
  }
  if {[llength $reset_flops] != 1} {
    error "flat_timing: expected one register reset flop, found [llength $reset_flops]"
  }
  set reset_flop [lindex $reset_flops 0]
  set others {}
  foreach pin [all_registers -output_pins] {
    if {[get_property $pin instance] ne $reset_flop} {
      lappend others $pin
    }
  }
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -from $reset_flop -through $others -format full_clock_expanded \
      -digits 3 > [file join $out_dir register_reset_$check.rpt]
  }
}

# Worst paths from the core reset to the kept-track outputs, through any clear
# arc, and to the D pins of the registers that drive them
if {$core_reset_arcs} {
  set core_reset_flops {}
  foreach cell [all_registers -cells] {
    if {[string match *u_core_reset_sync*q* [get_full_name $cell]]} {
      lappend core_reset_flops $cell
    }
  }
  if {[llength $core_reset_flops] != 1} {
    error "flat_timing: expected one core reset synchronizer output flop, found [llength $core_reset_flops]"
  }
  set kept_outputs [get_ports {out_data* out_sector* out_event* out_last out_valid}]
  set register_names [dict create]
  foreach cell [all_registers -cells] {
    dict set register_names [get_full_name $cell] 1
  }
  set output_data_pins {}
  foreach cell [get_fanin -to $kept_outputs -only_cells] {
    if {[dict exists $register_names [get_full_name $cell]]} {
      lappend output_data_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -from $core_reset_flops -to $kept_outputs -format full_clock_expanded \
      -digits 3 > [file join $out_dir core_reset_outputs_$check.rpt]
    report_checks -path_delay $delay -from $core_reset_flops -to $output_data_pins -format full_clock_expanded \
      -digits 3 > [file join $out_dir core_reset_clear_$check.rpt]
  }
}

# Worst paths across each partition's boundary, in and out
foreach partition $partitions {
  foreach direction {input output} {
    set pins [get_pins -filter "direction == $direction" $partition/*]
    foreach {check delay} {setup max hold min} {
      report_checks -path_delay $delay -through $pins -format full_clock_expanded -digits 3 \
        > [file join $out_dir boundary_${partition}_${direction}_$check.rpt]
    }
  }
}

# Clock sinks: every flop and macro clock pin
# Clock gates and the scan lockup latch are no leaves of the tree and are left out.
# The macros' clock pins are added by name, in case their view has no register.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name == $::sram_name" *] {
  foreach pin [get_pins [get_full_name $macro]/clk*] {
    dict set sinks [get_full_name $pin] $pin
  }
}

# Write each sink's early and late rising arrival
set arrivals [open [file join $out_dir arrivals.tsv] w]
puts $arrivals "pin\tcell\tclocks\tearly_ns\tlate_ns"
dict for {name pin} $sinks {
  set cell [get_property [get_property $pin instance] ref_name]
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks]} {
    set times [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  } else {
    set clocks {-}
    set times {- -}
  }
  puts $arrivals [join [list $name $cell [join $clocks ,] {*}$times] "\t"]
}
close $arrivals

# Cell kinds on the clock network
proc clock_cell_kind {ref} {
  if {$ref eq $::sram_name} {
    return macro
  }
  if {![regexp {^sky130_fd_sc_hd__(.*)_\d+$} $ref -> stem]} {
    return other
  }
  switch -regexp -- $stem {
    {^(sdlclkp|dlclkp)$} { return gate }
    {^(clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)$} { return delay }
    {^(buf|clkbuf|bufbuf)$} { return buffer }
    {^(inv|clkinv|clkinvlp|bufinv)$} { return inverter }
    {^s?e?df} { return flop }
    {^dl[xr]} { return latch }
    default { return other }
  }
}

# Walk the clock network from clk
# Buffers, inverters and delay cells pass the clock on from A, clock gates from CLK.
# A partition's clock pin is hierarchical, so the walk goes on from the net of the
# same name inside the copy. Nets inside a copy are not asked for ports, which warns.
set clock_port [get_ports clk]
set network [list $clock_port port]
set walked [dict create]
set queue [list [list [get_nets -of_objects $clock_port] 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inside
  if {!$inside} {
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend network $port port
      }
    }
  }
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    if {[get_property $pin is_hierarchical]} {
      lappend queue [list [get_nets $name] 1]
      continue
    }
    if {[dict exists $walked $name]} {
      error "flat_timing: the clock network reaches $name twice"
    }
    dict set walked $name 1
    set cell [get_property $pin instance]
    set kind [clock_cell_kind [get_property $cell ref_name]]
    lappend network $pin $kind
    set through [expr {$kind in {buffer inverter delay} ? "A" : ($kind eq "gate" ? "CLK" : "")}]
    if {[get_property $pin lib_pin_name] ne $through} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    lappend network $output $kind
    set next [get_nets -quiet -of_objects $output]
    if {[llength $next]} {
      lappend queue [list $next $inside]
    }
  }
}

# Write the worst slew of each clock-network pin
# A pin behind a spare gate that the mode holds shut carries no clock and is written without a slew.
set slews [open [file join $out_dir clock_slews.tsv] w]
puts $slews "pin\tcell\tkind\tclocks\tedge\tslew_ns"
foreach {object kind} $network {
  set cell [expr {$kind eq "port" ? "-" : [get_property [get_property $object instance] ref_name]}]
  set clocks [lsort [lmap clock [get_property $object clocks] {get_name $clock}]]
  if {[llength $clocks]} {
    set rise [get_property $object slew_max_rise]
    set fall [get_property $object slew_max_fall]
    set worst [expr {$fall > $rise ? [list fall $fall] : [list rise $rise]}]
  } else {
    set clocks {-}
    set worst {- -}
  }
  puts $slews [join [list [get_full_name $object] $cell $kind [join $clocks ,] {*}$worst] "\t"]
}
close $slews
puts "flat_timing: [expr {[llength $network] / 2}] pins on the clock network"

# Write the worst hold slack between every pair of the tree's branches: the
# top's flops on the core and on the register clock, the SRAMs and each
# partition, from the launching branch to the capturing one
set branches [dict create]
dict for {name pin} $sinks {
  set cell [get_property $pin instance]
  if {[get_property $cell ref_name] eq $::sram_name} {
    set branch SRAM
  } elseif {[regexp {^(u_chain\d+)/} $name -> partition]} {
    set branch $partition
  } elseif {"reg_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    set branch reg_clk
  } else {
    set branch top
  }
  dict lappend branches $branch $cell
}
set pairs [open [file join $out_dir branch_hold.tsv] w]
puts $pairs "from\tto\thold_ns"
foreach from [lsort [dict keys $branches]] {
  foreach to [lsort [dict keys $branches]] {
    set paths [find_timing_paths -path_delay min -from [lsort -unique [dict get $branches $from]] \
      -to [lsort -unique [dict get $branches $to]] -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
    puts $pairs "$from\t$to\t$slack"
  }
}
close $pairs

# Write the clock path of each group's latest and earliest sink
# Both ends are ranked and reported by their late rising arrival, as in arrivals.tsv.
if {$mode eq "func"} {
  set groups [dict create]
  dict for {name pin} $sinks {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clocks]} continue
    set cell [get_property $pin instance]
    if {[get_property $cell ref_name] eq $::sram_name} {
      set group "SRAM [get_property $pin lib_pin_name]"
    } elseif {[regexp {^(u_chain\d+)/} $name -> partition]} {
      set group "$partition flops"
    } elseif {"reg_clk" in $clocks} {
      set group "reg_clk flops"
    } else {
      set group "top flops"
    }
    dict lappend groups $group [list [get_property $pin arrival_max_rise] $name $pin]
  }
  set paths [file join $out_dir clock_paths.rpt]
  set path_options {-max -format full_clock_expanded -fields {input_pin net fanout capacitance slew} -no_line_splits
    -digits 3}
  close [open $paths w]
  foreach group [lsort [dict keys $groups]] {
    set ranked [lsort -real -index 0 [dict get $groups $group]]
    foreach {end entry} [list latest [lindex $ranked end] earliest [lindex $ranked 0]] {
      lassign $entry arrival name pin
      set stream [open $paths a]
      puts $stream [join [list "clock path" $group $end $name $arrival] "\t"]
      close $stream

      # A generated clock's path starts at its source with the latency in one step, so
      # the path to the clock input of the source's cell goes first.
      set clock [lindex [get_property $pin clocks] 0]
      if {[get_property $clock is_generated]} {
        set source_cell [get_cells -of_objects [lindex [get_property $clock sources] 0]]
        foreach input [get_pins -of_objects $source_cell -filter "direction == input"] {
          if {![llength [get_property $input clocks]]} continue
          set stream [open $paths a]
          puts $stream [join [list "clock source" [get_name $clock] [get_full_name $input]] "\t"]
          close $stream
          report_path {*}$path_options $input rise >> $paths
        }
      }
      report_path {*}$path_options $pin rise >> $paths
    }
  }
}

puts "flat_timing: wrote $out_dir"
