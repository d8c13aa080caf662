# gdr_top settings of release 1.7

# Pins
# The SRAM row of four 683 um macros leaves about 150 um at each end of the
# core, less than the fitter 0 and output groups span (182 and 210 um). Both
# end groups start 50 um inside the die and run under the outer SRAMs over the
# south strip, where their registers sit.
set south_pin_margin 50.0

# Merger
# Only the output register and its gate stay in the south-east corner, at its
# top below the band, and the arbitration sits at the band's east end, where
# the four FIFOs' heads and fill counts arrive. In the strip under the output
# pins the register was 4 ns of wire from the FIFOs' heads, and the path from
# sector 0's fill count to it missed by 0.12 ns at global route (run deep-2).
# The corner is 122 um wide beside the SRAM row's corridor.
set merger_output_height 120.0
set merger_arbitration_size {150.0 120.0}

# Clock tree
# Each SRAM clock pin has a tap of its own at the pin: clk0 is on the west edge
# of the larger SRAM, far from the band, and a builder's tree from a band tap
# would reach it through the corridor with a slew and delay of its own.
set clock_sram_taps 1
set clock_sram_tap_offset 6.0
set clock_sram_tap_buffer sky130_fd_sc_hd__clkbuf_8
# A tap more than 400 um from the trunk is fed through repeaters up or down its
# corridor. Fed straight from the trunk, the taps of clk0 near the top of the
# east column saw 0.99 ns of slew (run deep-4).
set clock_sram_tap_reach 400.0

# Four trunk drivers and twelve leaves across the wider die and taller band
# A gate tap of eight leaves drove up to 40 gates spread over 400 x 490 um, at
# 0.83 ns of slew, and its gated branches set the insertion of the rest.
set clock_trunk_drivers 4
set clock_leaves 12
# Each trunk driver sits a tenth of the way into its stretch from the west, so
# that the root's net along the band ends 320 um short of the core's east
# edge. At the stretches' middles it ran 2,800 um and reached the eastern
# drivers at 0.80 ns of slew against 0.75 (run deep-5). A buffer at the core's
# middle met the slew but added 0.5 ns to every arrival (run deep-6), and twice
# the width and spacing on the root's net raised the slew to 1.03 ns (run
# deep-7).
set clock_trunk_driver_at 0.1

# The builder's trees take clkbuf_8 at most, as in release 1.4.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}

# The tree stage and the trim after routing bring the tree ends to the
# partitions' arrival, so that no gated leaf sets the insertion of the rest
# (release 1.5 padded every tap to its slowest gated branch). The delay that
# lines a gated branch up with its leaf goes behind the gate.
set clock_trim_to_partitions 1
set gate_pads_behind 1

# Timing repair at the tree stage reads the trial global route that the tree's
# balance reads. On placement estimates one far leaf of a FIFO entry's gate
# read 1.4 ns from the rest, hold repair put up to seven delay cells (5.7 ns at
# ss) on fitter inputs, and fit1_eoe then missed setup by 0.06 ns (run deep-8).
set repair_on_global_route 1

# Placement padding
# Every master whose npc shapes can break npc.2 beside an abutting cell
source [file join [file dirname [info script]] .. lib npc_cells.tcl]
set npc_padded_cells [lsort -unique [concat $::tie_cell $::npc_edge_cells]]

# ECO round
# The site on each side of a fixed padded cell (a spare cluster's tie cell) is
# blocked while the round places its cells. A resized hold buffer was placed
# against such a tie cell, broke its npc padding, and the round stopped (run
# deep-10).
set eco_pad_new_cells 1

# Antenna repair
# A last round repairs with diodes alone, as from release 1.4 on.
set antenna_diode_round 1

# Spare cells, their gates and regions, by release 1.5's plan
source [file join [file dirname [info script]] spare_plan.tcl]

# Two more clusters sit among the read data registers at the west edge, where a
# changed register read lands. With release 1.5's plan alone only two MUX2
# lay near them, and release 1.6's change, mapped as a dry run, left one read
# select driving 109 um against its 100 um (run deep-9).
set spare_read_anchors {u_registers.s_axi_rdata* 2}

# Each cluster's spare flops join the shortest top chain segment among the
# links within 400 um, so that the eight chains stay within 2% of each other
# (nearest links alone left them 582 to 602 flops long).
set spare_link_reach 400.0
