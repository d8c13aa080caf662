# Kit setup for sky130hd

# Each level sets ::block before it sources this file.
if {![info exists ::block]} {
  error "set ::block to the level's name before sourcing flow/lib/setup.tcl"
}

set ::root [file normalize [expr {[info exists ::env(FLOW_ROOT)] ? $::env(FLOW_ROOT) : [pwd]}]]
set ::build_dir [file join $::root build $::block]
file mkdir $::build_dir

# Kit paths
set ::pdk_dir [file join $::env(PDK_ROOT) sky130A]
set ::cell_dir [file join $::pdk_dir libs.ref sky130_fd_sc_hd]
set ::sram_dir [file join $::pdk_dir libs.ref sky130_sram_macros]
set ::rules_dir [file join $::pdk_dir libs.tech openlane]

set ::tech_lef [file join $::cell_dir techlef sky130_fd_sc_hd__nom.tlef]
set ::cell_lefs [list \
  [file join $::cell_dir lef sky130_fd_sc_hd.lef] \
  [file join $::cell_dir lef sky130_ef_sc_hd.lef]]

# The event buffer's SRAM; a derivative names its own in SRAM_NAME
set ::sram_name sky130_sram_1kbyte_1rw1r_32x256_8
if {[info exists ::env(SRAM_NAME)] && $::env(SRAM_NAME) ne ""} {
  set ::sram_name $::env(SRAM_NAME)
}
set ::sram_lef [file join $::sram_dir lef $::sram_name.lef]
set ::sram_pin_gate_area 0.06

set ::site unithd
set ::tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
# A tap distance of 14 um stays inside the kit's 15 um well-tap rule.
set ::tap_distance 14
set ::fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set ::tie_cell sky130_fd_sc_hd__conb_1
set ::port_buffer sky130_fd_sc_hd__buf_4
set ::dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Corners
# The first corner is the slow one; setup is closed there and hold at the fast one.
set ::corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set ::corner_role {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
set ::corner_rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# Derates
# The 5% on cells and nets lives in each SDC. The SRAM has a typical view only, so its
# cells take 10% at every corner, set here because the flow reads that view as a copy.
set ::typical_only_derate 0.10

proc cell_liberty {corner} {
  file join $::cell_dir lib sky130_fd_sc_hd__$corner.lib
}

# Copy the SRAM's typical view without the 0.04 ns slew limit on address and mask pins,
# which no cell meets and which stops repair_design at the slow corner.
proc sram_liberty {} {
  set source [file join $::sram_dir lib ${::sram_name}_TT_1p8V_25C.lib]
  set copy [file join $::build_dir kit ${::sram_name}_TT_1p8V_25C.lib]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $source]} {
    file mkdir [file dirname $copy]
    set in [open $source]
    set text [read $in]
    close $in
    regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text
    set out [open $copy.tmp w]
    puts -nonewline $out $text
    close $out
    file rename -force $copy.tmp $copy
  }
  return $copy
}

# Per-unit-length R and C of each routing layer from the kit's extraction rules.
# The rules number li1 as metal 1. C is a wire between two neighbours at twice the
# least spacing over substrate, and R is the table's value at the least width.
proc layer_rc_from_rules {rc} {
  set file [file join $::rules_dir rules.openrcx.sky130A.$rc.calibre]
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  set layers {1 li1 2 met1 3 met2 4 met3 5 met4 6 met5}
  set values {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [string trim [lindex $lines $i]]
    if {[regexp {^Metal (\d) RESOVER 0$} $line -> index]} {
      dict set values [dict get $layers $index] r [lindex [lindex $lines [expr {$i + 2}]] 3]
    } elseif {[regexp {^Metal (\d) OVER 0$} $line -> index]} {
      lassign [lindex $lines [expr {$i + 3}]] distance coupling fringe
      dict set values [dict get $layers $index] c [expr {2.0 * ($coupling + $fringe)}]
    }
  }
  return $values
}

# Copy the SRAM's LEF with a gate area on every input pin. The kit's LEF has no
# antenna values, so without them the router's checks pass long wires into the
# pins that break the rule in the GDS.
proc sram_lef_with_antennas {} {
  set copy [file join $::build_dir kit $::sram_name.lef]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $::sram_lef]} {
    file mkdir [file dirname $copy]
    set in [open $::sram_lef]
    set text [read $in]
    close $in
    regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA $::sram_pin_gate_area ;" text
    set out [open $copy.tmp w]
    puts -nonewline $out $text
    close $out
    file rename -force $copy.tmp $copy
  }
  return $copy
}

# Copy the cells' LEF with no gate area on the diode's pin. The kit's LEF gives
# sky130_fd_sc_hd__diode_2 a gate area besides its diffusion, so the router's
# antenna check counts each diode as a gate too and passes nets into small
# gates (an SRAM pin) that sign-off, which reads the diode as diffusion only,
# fails by up to eight times the ratio.
proc cell_lefs_with_plain_diodes {} {
  set lefs {}
  foreach lef $::cell_lefs {
    set copy [file join $::build_dir kit [file tail $lef]]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $lef]} {
      file mkdir [file dirname $copy]
      set in [open $lef]
      set text [read $in]
      close $in
      regsub {(MACRO sky130_fd_sc_hd__diode_2\n.*?)\n\s*ANTENNAGATEAREA [0-9.]+ ;} $text {\1} text
      set out [open $copy.tmp w]
      puts -nonewline $out $text
      close $out
      file rename -force $copy.tmp $copy
    }
    lappend lefs $copy
  }
  return $lefs
}

# Read the kit: LEFs, then each corner's Liberty and wire values. A level
# with SRAMs reads their LEF and the cells' with the antenna values that
# sign-off uses.
proc read_kit {{with_sram 0}} {
  read_lef $::tech_lef
  set lefs [expr {$with_sram ? [cell_lefs_with_plain_diodes] : $::cell_lefs}]
  foreach lef $lefs {
    read_lef $lef
  }
  if {$with_sram} {
    read_lef [sram_lef_with_antennas]
  }
  read_libraries $with_sram
}

proc read_libraries {{with_sram 0}} {
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner [cell_liberty $corner]
    if {$with_sram} {
      read_liberty -corner $corner [sram_liberty]
    }
  }
  set_dont_use $::dont_use
}

# Set wire values per corner, after the design is loaded.
proc set_corner_rc {} {
  foreach corner $::corners {
    dict for {layer rc} [layer_rc_from_rules [dict get $::corner_rc $corner]] {
      # Values are kohm and pF per um.
      set_layer_rc -corner $corner -layer $layer \
        -resistance [dict get $rc r] -capacitance [dict get $rc c]
    }
    set_layer_rc -corner $corner -via mcon -resistance 9.249e-3
    set_layer_rc -corner $corner -via via -resistance 4.5e-3
    set_layer_rc -corner $corner -via via2 -resistance 3.369e-3
    set_layer_rc -corner $corner -via via3 -resistance 0.377e-3
    set_layer_rc -corner $corner -via via4 -resistance 0.006e-3
    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock -layers {met4 met3}
  }
}

proc apply_kit_derates {} {
  set srams [get_lib_cells -quiet */$::sram_name]
  if {[llength $srams]} {
    set_timing_derate -late -cell_delay [expr {1.0 + $::typical_only_derate}] $srams
    set_timing_derate -early -cell_delay [expr {1.0 - $::typical_only_derate}] $srams
  }
}

# Routing tracks on the cells' grid
proc make_kit_tracks {} {
  make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
  make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
  make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
  make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
  make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
  make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
}
