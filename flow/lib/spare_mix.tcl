# Spare cluster of release 1.5

# One cluster builds a register with reset and enable (a flop and the MUX2), a
# 2:1 select and a 4-input function (NAND2 and NOR2 pairs with the inverters, or
# the AND-OR-invert); two clusters build a small state machine. The flops sit
# behind a spare gate shared by a few clusters, shut in function, so that they
# draw no clock power until an ECO opens it. One tie cell ties the inputs and the
# other is free for an ECO's constant, and the diodes mend antenna violations
# on an ECO's new nets, since a new diode would change the base layers.
set spare_mix {
  tie sky130_fd_sc_hd__conb_1 2
  flop sky130_fd_sc_hd__sdfrtp_1 2
  nand2 sky130_fd_sc_hd__nand2_1 2
  nor2 sky130_fd_sc_hd__nor2_1 2
  inv sky130_fd_sc_hd__inv_1 2
  mux2 sky130_fd_sc_hd__mux2_1 1
  aoi21 sky130_fd_sc_hd__a21oi_1 1
  buf2 sky130_fd_sc_hd__buf_2 1
  buf6 sky130_fd_sc_hd__buf_6 1
  diode sky130_fd_sc_hd__diode_2 3
}
set spare_row_width 30.0
# A cluster joins its anchor's region only where the region has room for
# several clusters beside its own cells.
set spare_region_min 2000.0

# Spare gates: up to four clusters within 300 um share one
set spare_gate_master sky130_fd_sc_hd__sdlclkp_1
set spare_enable_master sky130_fd_sc_hd__buf_2
set spare_gate_span 300.0
set spare_gate_clusters 4
