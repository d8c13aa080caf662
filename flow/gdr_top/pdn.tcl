# gdr_top power grid

source [file join [file dirname [info script]] setup.tcl]

open_top_stage floorplan

# Join every supply pin to the core's nets. The SRAMs name theirs vccd1 and
# vssd1, and the partition takes the cells' names.
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAMs' and the partitions' met4 supply pins to the met5 straps
# that cross them, because the core's met4 straps stop at their edges.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo $row_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

define_pdn_grid -name chain -voltage_domains CORE -macro -cells gdr_chain \
  -halo $row_halo -grid_over_boundary
add_pdn_connect -grid chain -layers {met4 met5}

pdngen

check_power_grid -net VPWR
check_power_grid -net VGND

save_stage pdn
