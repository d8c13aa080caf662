# gdr_top forwarded clock plan at the fast corner

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clock.tcl]

# Load the fast corner alone
# The port's hold in shift binds at ff, and a chain of short buffers scales
# less from ss to ff than the tree does, so the trim planned at ss leaves the
# port early at ff. This session reads the trimmed database.
set ::corners [list $fast_corner]
open_top_stage final
set ::clock_tree_built 1
read_constraints $shift_sdc
set fast_rules [file join $::rules_dir rules.openrcx.sky130A.[dict get $::corner_rc $fast_corner].calibre]
extract_parasitics -ext_model_file $fast_rules -for_timing
set chain_fast_lib [dict get $chain_libs $fast_corner]

# Find the mean register arrival of the top and of the partitions
# The port's budget counts from the mean arrival over every register. The top's
# own constraints see its registers alone, while chip integration sees the
# partitions' registers too, most of the block's, so the later mean is taken.
set top_arrivals {}
set chain_arrivals {}
foreach iterm [clock_sinks [[[ord::get_db_block] findBTerm clk] getNet]] {
  if {[[$iterm getMTerm] getName] ni $clock_pin_names || [is_sram_pin $iterm]} continue
  set pin [sta_pin $iterm]
  set late [get_property $pin arrival_max_rise]
  if {[is_partition_pin $iterm]} {
    set slew [get_property $pin slew_max_rise]
    lappend chain_arrivals [expr {$late + ([partition_insertion $chain_fast_lib min $slew] \
      + [partition_insertion $chain_fast_lib max $slew]) / 2}]
  } else {
    lappend top_arrivals $late
  }
}
set offset [expr {max(0.0, [mean $chain_arrivals] - [mean $top_arrivals])}]
puts [format "forwarded: mean register arrival %.3f ns in the top, %.3f ns in the partitions" \
  [mean $top_arrivals] [mean $chain_arrivals]]

# Plan short buffers until the port meets hold against the later mean
set port [get_ports reg_clk_out]
set slack [get_property $port slack_min]
set short [expr {$forwarded_hold_margin + $offset - $slack}]
set count [expr {max(0, int(ceil($short / $clock_trim_step_fast)))}]
puts [format "forwarded: hold %.3f ns at the port, %.3f ns needed, %d buffers more" $slack \
  [expr {$forwarded_hold_margin + $offset}] $count]

# Write the plan for the second trim pass
set out [open [report_path forwarded_trim.txt] w]
if {$count > 0} {
  foreach inst [forwarded_clock_buffers] {
    puts $out [list [$inst getName] $count]
  }
}
close $out
