# Worst paths through the top's hold buffers

set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set database $::env(HOLD_DB)
set signoff_dir $::env(HOLD_SIGNOFF)
set chain_views $::env(HOLD_CHAIN_VIEWS)
set buffer_list $::env(HOLD_BUFFERS)
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
puts "hold_account: $mode at $corner on $database"

set ::block checks
source flow/lib/setup.tcl

# Hold at the fast corner, setup at the slow one
switch -- [dict get $::corner_role $corner] {
  fast { set delay_type min }
  slow { set delay_type max }
  default { error "hold_account: $corner is neither the fast nor the slow corner" }
}

# Read the kit, the SRAM's and the partition's views, the routed top and sign-off's parasitics
read_liberty [cell_liberty $corner]
read_liberty [file join $::sram_dir lib ${::sram_name}_TT_1p8V_25C.lib]
read_liberty [file join $chain_views gdr_chain_$corner.lib]
read_db $database
read_spef [file join $signoff_dir parasitics $corner.spef]

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc [file join constraints gdr_top_$mode.sdc]
set_propagated_clock [all_clocks]

# Write the register that each clock's port budgets count from, with its late arrival
# The SDCs keep each clock's choice in a variable named after the clock (core_reference).
set stream [open [file join $out_dir references.tsv] w]
puts $stream [join {variable clock pin arrival_ns} "\t"]
foreach name [lsort [info globals *_reference]] {
  set words [set ::$name]
  set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    puts $stream [join [list $name $clock ideal -] "\t"]
    continue
  }
  set pin [lindex $words [expr {$at + 1}]]
  puts $stream [join [list $name $clock [get_full_name $pin] [format %.4f [get_property $pin arrival_max_rise]]] "\t"]
}
close $stream

# Find each hold buffer's output pin
set block [ord::get_db_block]
set stream [open $buffer_list]
set names [lsearch -all -inline -not -exact [split [read $stream] "\n"] {}]
close $stream
set outputs [dict create]
set hold_cells [dict create]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold_account: $database has no instance $name"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  if {[llength $pins] != 1} {
    error "hold_account: $name has [llength $pins] output pins"
  }
  dict set outputs $name [list [lindex $pins 0] [[$inst getMaster] getName]]
  dict set hold_cells [get_full_name [sta::db_to_sta_inst $inst]] 1
}
puts "hold_account: [dict size $outputs] hold buffers"

proc instance_of {pin} {
  expr {[regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name] ? $name : ""}
}

# Write the worst path through each buffer, with the delay of the hold buffers on it
# A buffer on no timed path gets dashes.
set out_path [file join $out_dir paths.tsv]
set out [open $out_path.tmp w]
puts $out [join {buffer master start end slack_ns hold_cells hold_delay_ns} "\t"]
set started [clock milliseconds]
set count 0
dict for {name entry} $outputs {
  lassign $entry output master
  set worst {}
  foreach end [find_timing_paths -through $output -path_delay $delay_type -group_path_count 1] {
    if {$worst eq {} || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  incr count
  if {$worst eq {}} {
    puts $out [join [list $name $master - - - 0 -] "\t"]
    continue
  }

  # Add up the delay across each hold buffer on the path
  set cells 0
  set delay 0.0
  set before {}
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [instance_of $pin]
    if {$before ne {} && $cell ne "" && $cell eq [lindex $before 0] && [dict exists $hold_cells $cell]} {
      incr cells
      set delay [expr {$delay + $arrival - [lindex $before 1]}]
    }
    set before [list $cell $arrival]
  }
  puts $out [join [list $name $master [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]] [format %.4f [get_property $worst slack]] $cells \
    [format %.4f $delay]] "\t"]
  if {$count % 500 == 0} {
    puts [format "hold_account: %d of %d buffers, %.1f s" $count [dict size $outputs] \
      [expr {([clock milliseconds] - $started) / 1000.0}]]
  }
}
close $out
file rename -force $out_path.tmp $out_path
puts [format "hold_account: wrote %s, %d buffers in %.1f s" $out_path $count \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
