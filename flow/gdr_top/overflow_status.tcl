# Release 1.6: overflow status at COUNTER_CLEAR, in spare cells

# Nets that the change reads or drives, found by query on the base
#   eco_source NAME INSTANCE_PATTERN PIN   the net on that pin of the one matching instance
#   eco_port_buffer NAME PORT              the net that the port's input buffer drives
proc overflow_status_sources {} {
  eco_source clear_seen {u_counters.clear_seen$_DFF*} Q
  for {set sector 0} {$sector < 4} {incr sector} {
    eco_source clear_$sector "u_registers.counter_clear\[$sector\]\$_DFF*" Q
    eco_source load_$sector "u_counters.g_sector\[$sector\].u_overflow_gate.u_cell" GATE
    eco_source reset_$sector "u_counters.g_sector\[$sector\].overflows\[0\]\$_DFF*" RESET_B
    eco_source read_$sector "u_registers.s_axi_rdata\[$sector\]\$_DFF*" D
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    eco_port_buffer address_$bit "s_axi_araddr\[$bit\]"
  }
}

# Spares that the change leaves free
# The router could not reach spare_3_nor2_0's two inputs with two new nets
# under the wires held above it, and left them touching on met1 (run mo-2).
set eco_avoid {spare_3_nor2_0}

# The cells of the change: name, kind, and pin-to-net pairs. A net is a source
# above, a new net of the change, or "high" for the cluster's own tie.
# A weak spare gate drove up to 150 um into a flop's data pin and the four
# selects at 1.09 ns of slew, and the read address missed setup by 0.29 ns
# (run mo-5), so buffers drive each status flop's hold term and data, and
# strong ones the status on its way to the register file, the selects and the
# clear term that all four sectors read (its inverter drove 217 um at 0.72 ns
# in run mo-7).
# Status, per sector: the register follows the overflow counter's load enable
# and clears with the counter's clear, so it is 1 exactly when the count is not
# zero. Read: the read data register takes the status at address 0x0C, where
# the read value is otherwise 0.
proc overflow_status_cells {} {
  eco_cell clear_seen_n inv {A clear_seen Y clear_seen_weak}
  eco_cell clear_seen_drive buf6 {A clear_seen_weak X clear_seen_n}
  for {set sector 0} {$sector < 4} {incr sector} {
    eco_cell status_$sector flop [list D status_next_$sector RESET_B reset_$sector Q status_$sector]
    eco_cell status_hold_$sector nor2 [list A status_$sector B load_$sector Y status_hold_$sector]
    eco_cell status_hold_drive_$sector buf2 [list A status_hold_$sector X status_kept_$sector]
    eco_cell status_clear_$sector aoi21 [list A1 clear_$sector A2 clear_seen_n B1 status_kept_$sector \
      Y status_clear_$sector]
    eco_cell status_drive_$sector buf2 [list A status_clear_$sector X status_next_$sector]
    eco_cell status_out_$sector buf6 [list A status_$sector X status_far_$sector]
    eco_cell read_select_$sector mux2 [list A0 read_$sector A1 status_far_$sector S status_read X read_new_$sector]
    eco_move "u_registers.s_axi_rdata\[$sector\]\$_DFF*" D read_new_$sector
  }

  # Address decode of 0x0C
  eco_cell address_low nor2 {A address_0 B address_1 Y address_low_zero}
  eco_cell address_middle nor2 {A address_4 B address_5 Y address_middle_zero}
  eco_cell address_high nor2 {A address_6 B address_7 Y address_high_zero}
  eco_cell address_word nand2 {A address_2 B address_3 Y address_word_n}
  eco_cell address_zero nand2 {A address_low_zero B address_middle_zero Y address_zero_n}
  eco_cell address_match nor2 {A address_zero_n B address_word_n Y address_match}
  eco_cell address_clear nand2 {A address_match B address_high_zero Y status_read_n}
  eco_cell address_select inv {A status_read_n Y status_read_weak}
  eco_cell address_drive buf6 {A status_read_weak X status_read}
}
