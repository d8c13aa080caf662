# gdr_chain power grid

source flow/gdr_chain/setup.tcl
open_stage floorplan

# Connect supply pins
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect

# Build rails and stripes
# The met4 stripes are the block's supply pins. The top crosses them with met5 in a macro
# grid, so nothing here goes above met4.
set_voltage_domain -power VPWR -ground VGND
define_pdn_grid -name core -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset \
  -spacing [expr {$stripe_pitch / 2 - $stripe_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
pdngen

save_stage pdn
