# gdr_top clock arrivals by group

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir clock.tcl]

# Load one corner alone
# With several loaded, a generated clock's latency mixes them.
set corner $::env(CLOCK_REPORT_CORNER)
set stage $::env(CLOCK_REPORT_STAGE)
if {$corner ni $::corners} {
  error "CLOCK_REPORT_CORNER must be one of $::corners"
}
set ::corners [list $corner]
open_top_stage $stage
set ::clock_tree_built 1
read_constraints $func_sdc

# Extract the routed wires, or estimate them from the placement
if {[llength [[ord::get_db_block] getNets]] && [string match final* $stage]} {
  set rules [file join $::rules_dir rules.openrcx.sky130A.[dict get $::corner_rc $corner].calibre]
  extract_parasitics -ext_model_file $rules -for_timing
} else {
  estimate_parasitics -placement
}
set chain_lib [dict get $chain_libs $corner]

# Sort the clock pins behind clk into groups
set block [ord::get_db_block]
set groups [dict create]
set named {}
foreach iterm [clock_sinks [[$block findBTerm clk] getNet]] {
  if {[[$iterm getMTerm] getName] ni $clock_pin_names} continue
  set pin [sta_pin $iterm]
  # A spare flop behind a shut spare gate has no clock in function
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  set late [get_property $pin arrival_max_rise]
  if {[is_partition_pin $iterm]} {
    set slew [get_property $pin slew_max_rise]
    set name [[$iterm getInst] getName]
    dict lappend groups "$name pin" $late
    dict lappend groups "$name registers" [expr {$late + [partition_insertion $chain_lib min $slew]}] \
      [expr {$late + [partition_insertion $chain_lib max $slew]}]
    dict set inside $name [format "%.3f to %.3f" [partition_insertion $chain_lib min $slew] \
      [partition_insertion $chain_lib max $slew]]
  } elseif {[is_sram_pin $iterm]} {
    dict lappend groups "SRAM clock pins" $late
    lappend named [list $late [get_full_name $pin]]
  } elseif {[lsearch -exact [get_property $pin clocks] [get_clocks reg_clk]] >= 0} {
    dict lappend groups "register clock flops" $late
  } else {
    dict lappend groups "top registers" $late
    lappend named [list $late [get_full_name $pin]]
  }
}

# Report each group and the flat spread of the core domain
set report [report_path clock_${stage}_$corner.rpt]
set out [open $report w]
puts $out "Clock arrivals at $corner after $stage, latest rising edge in ns, 5% late derate"
puts $out ""
puts $out [format "%-28s %6s %8s %8s %8s %8s" group pins first mean last spread]
set all {}
foreach name [lsort [dict keys $groups]] {
  set values [dict get $groups $name]
  if {![string match "* pin" $name]} {
    lappend all {*}$values
  }
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  puts $out [format "%-28s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $values] $first [mean $values] $last \
    [expr {$last - $first}]]
}
puts $out ""
dict for {name range} $inside {
  puts $out "$name tree from its view: $range ns"
}
set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
set named [lsort -real -index 0 $named]
puts $out ""
puts $out "earliest top pins"
foreach entry [lrange $named 0 4] {
  puts $out [format "  %8.3f  %s" {*}$entry]
}
puts $out "latest top pins"
foreach entry [lreverse [lrange $named end-4 end]] {
  puts $out [format "  %8.3f  %s" {*}$entry]
}
puts $out ""
puts $out [format "flat skew %.3f ns, insertion %.3f ns" $skew $insertion]
close $out

set in [open $report]
puts [read $in]
close $in
