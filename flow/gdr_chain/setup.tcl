# gdr_chain settings

set ::block gdr_chain
source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

set sdc_func constraints/gdr_chain_func.sdc
set sdc_shift constraints/gdr_chain_shift.sdc
set sdc_capture constraints/gdr_chain_capture.sdc

# Floorplan
set utilization 0.50
set aspect 3.0
set clock_repair_margin 0.10
set core_margin_x 5.52
set core_margin_y 5.44
set min_routing_layer met1
set max_routing_layer met4

# Pins, all on the south edge, west to east
set pin_layer met2
set pin_pitch 0.92
set pin_edge_offset 9.2
set pins_west {in_data in_valid in_eoe threshold stall}
set pins_beside_clock_west {rst_n scan_en scan_in}
set pins_clock {clk}
set pins_beside_clock_east {scan_out}
set pins_east {kept_data kept_valid kept_last overflow}

# Chain fold
set fold_spine_width 20.0
set fold_south_strip 20.0
set stage_pattern {g_stage\\?\[(\d+)\\?\]\.u_stage\.}

# Power grid
set stripe_width 1.6
set stripe_pitch 56.0
set stripe_offset 20.0

# Scan
set scan_chains 2
set scan_band_rows 10

# Placement
set place_density 0.60

# Corners of repair
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

# Clock tree
# A root buffer drives a spine up the fold's middle, and a buffer on it clocks each band
# of stages. Below it every register sits behind a gate or a delay buffer and one leaf.
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_band_buffer sky130_fd_sc_hd__clkbuf_16
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set clock_free_delay_buffer sky130_fd_sc_hd__clkbuf_4
set clock_gate_cells sky130_fd_sc_hd__sdlclkp_*
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_spine_bands 10
set clock_leaf_size 32
set clock_free_leaf_size 16
set clock_leaf_span 400

# Timing repair
set setup_margin 0.05
set hold_margin 0.12

# Routing
set layer_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
set diode_cell sky130_fd_sc_hd__diode_2

# Settings of a later release, which add to the above
if {[info exists ::env(CHAIN_SETTINGS)] && $::env(CHAIN_SETTINGS) ne ""} {
  source $::env(CHAIN_SETTINGS)
}
