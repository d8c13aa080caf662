# gdr_top metal-only change, router's check of a routed DEF

source [file join [file dirname [info script]] setup.tcl]

foreach name {METAL_ECO_CHECK_DEF METAL_ECO_CHECK_REPORT PNR_HOOKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_check: set $name"
  }
}

source $::env(PNR_HOOKS)

# Read the LEFs with sign-off's antenna values, then the DEF
read_lef $::tech_lef
foreach lef [cell_lefs_with_plain_diodes] {
  read_lef $lef
}
read_lef [sram_lef_with_antennas]
read_lef $chain_lef
read_def $::env(METAL_ECO_CHECK_DEF)

# Count what is there, routing nothing
set violations [count_violations $::env(METAL_ECO_CHECK_REPORT)]
# Antennas of the changed nets alone, where they are listed: every other net's
# wiring is the base's, whose own check stands
if {[info exists ::env(METAL_ECO_NETS)] && $::env(METAL_ECO_NETS) ne ""} {
  set in [open $::env(METAL_ECO_NETS)]
  set names [lsearch -all -inline -not [split [string trim [read $in]] "\n"] {}]
  close $in
  set antennas 0
  set antenna_nets {}
  foreach name $names {
    set count [check_antennas -net $name]
    incr antennas $count
    if {$count > 0} {
      lappend antenna_nets $name
    }
  }
  puts "eco_check: antennas of [llength $names] changed nets checked"
  # The changed nets that break the antenna rule, for the change's diode round
  if {[info exists ::env(METAL_ECO_ANTENNA_NETS)] && $::env(METAL_ECO_ANTENNA_NETS) ne ""} {
    set out [open $::env(METAL_ECO_ANTENNA_NETS) w]
    foreach name $antenna_nets {
      puts $out $name
    }
    close $out
  }
} else {
  set antennas [check_antennas]
}
set faults [wiring_faults]
puts "eco_check: $violations violations, $antennas antenna violations, $faults wiring faults"

# Compare the violations with those of the base, where one is given
# A changed top may keep the violations that its base had, and no others.
proc read_text {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}
set failed [expr {$antennas > 0 || $faults > 0}]
if {[info exists ::env(METAL_ECO_CHECK_BASE)] && $::env(METAL_ECO_CHECK_BASE) ne ""} {
  if {[read_text $::env(METAL_ECO_CHECK_REPORT)] ne [read_text $::env(METAL_ECO_CHECK_BASE)]} {
    puts "eco_check: FAIL the violations differ from those in $::env(METAL_ECO_CHECK_BASE)"
    set failed 1
  } else {
    puts "eco_check: the violations are those of $::env(METAL_ECO_CHECK_BASE)"
  }
}
if {$failed} {
  puts "eco_check: FAIL"
  exit 1
}
puts "eco_check: passed"
