# gdr_chain scan chains

source flow/gdr_chain/setup.tcl
open_stage pdn

# Swap the flops
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
swap_scan_flops $scan_en

# Place once for the stitch order
global_placement -density $place_density

# Stitch two chains
# All flops are on core_clk and its gated branches, with the same edge, so the chains
# need no lockup latch.
stitch_scan_chains $scan_chains $scan_band_rows sky130_fd_sc_hd__buf_2
global_connect

save_stage scan
