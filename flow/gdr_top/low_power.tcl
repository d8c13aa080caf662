# gdr_top settings of release 1.4

# Clock tree
# The builder's trees take clkbuf_8 at most. With clkbuf_16 they drew most of
# the top's 6.8 mW of clock tree on the workload (run rc-5), and the faster
# trees left more early ends to pad. The gates' leaves of 32 registers keep
# clkbuf_16: on clkbuf_8 their clock pins reached 243 ps of slew at tt against
# sign-off's 150 ps (run lp-1), and they switch only when their gate opens.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}

# Placement
# The placer's timing iterations keep buffers sized on a placement that is
# not yet spread (4,917 inverters and buffers in run lp-1). The buffers among
# them are taken out after placement and the nets buffered again on the final
# places: 0.18 mW less than run lp-10 in run lp-11, for 335 um2 more.
set place_rebuffer 1

# Input registers
# Each sector's input registers sit in the south strip above its fitter pins,
# so that the long wires to the event buffer carry the word register, which
# only loads valid words, instead of the port.
set input_region_height 40.0
set input_region_margin 20.0

# Partition resets
# Each partition's reset register sits beside the partition's rst_n pin.
set reset_region_width 20.0
set reset_region_height 10.0

# Placement padding
# Every master whose npc shapes can break npc.2 beside an abutting cell, as
# derived from the kit's cells by scripts/npc_cells.py
source [file join [file dirname [info script]] .. lib npc_cells.tcl]
set npc_padded_cells [lsort -unique [concat $::tie_cell $::npc_edge_cells]]

# Register reset's output mask
# The tree stage's hold repair put delay cells on the paths from the register
# reset's registers to its masked outputs, for misses that the trim after
# routing removes. The same cells sit on s_axi_aresetn's bound, which failed
# setup on the routed top (run lp-2, -0.39 ns). Hold on those outputs is left
# to the ECO round, which times the finished tree on sign-off's parasitics.
# dont_touch on their nets did not keep the tree stage's hold repair off them
# (run lp-8).
set mask_outputs_hold_at_eco 1

# Decoupling cells
# Decaps go into the free sites where the estimated supply drop is highest,
# which is where the clock tree and the busiest logic switch. The kit states
# no capacitance for them, so the budget is counted in sites of decap.
set decap_cells {sky130_fd_sc_hd__decap_12 12 sky130_fd_sc_hd__decap_8 8 sky130_fd_sc_hd__decap_6 6
  sky130_fd_sc_hd__decap_4 4 sky130_fd_sc_hd__decap_3 3}
set decap_sites 4000
set decap_pin_clearance 20.0

# Antenna repair
# A partition input kept a violation through every round of bridges (run
# lp-3), so a last round repairs with diodes alone.
set antenna_diode_round 1

# Clock trim
# The tree stage and the trim after routing bring the top's tree ends to the
# partitions' arrival. Brought to the latest end instead, the trim padded 418
# of 439 ends with 559 clkbuf_4 (run lp-1), most of them to follow a few gated
# leaves of one sector.
set clock_trim_to_partitions 1

# The delay that lines a gated branch up with its leaf goes behind the gate,
# in front of each of its leaf buffers, where it switches only while the gate
# is open. In front of the gates, 246 delay cells switched in every cycle and
# drew 0.79 mW (run lp-5).
set gate_pads_behind 1

