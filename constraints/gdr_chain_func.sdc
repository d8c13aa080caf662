# gdr_chain, mode func

# Clock
# The 100 MHz grade sets CORE_PERIOD_NS to 10.0. Release 1.2 runs at 13.333 ns.
set core_period 13.333
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Hold scan_en low: in func the clock gates follow their enables and every scan flop loads its data input.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# Revised once from flat timing of both routed levels (see the run record chain_budget_revision).
# The top's flops sit next to the partition pins, so the stream and scan ports get a quarter of the
# period outside. The reset tree and the FIFO's stall logic behind kept_valid, kept_last and overflow
# keep more. The inputs' minimum is below zero because the top's clock reaches its launch flops up
# to 0.02 ns before the partition's mean arrival at ff.
# The 100 MHz grade's budgets were first the same shares of its 10 ns period
# (2.5, 4.0 and 4.5 ns) and were revised once from the grade's flat timing
# (see the run record of the grade): its top uses up to 4.1 ns outside the
# output flags, and its reset reaches each partition from a register of its
# own in 2.2 ns.
set budgets {
  13.333 {stream 3.333 control 5.333 reset 6.0}
  10.0 {stream 2.5 control 4.5 reset 3.0}
}
if {![dict exists $budgets $core_period]} {
  error "gdr_chain_func.sdc: no port budgets for a core period of $core_period ns"
}
set budget [dict get $budgets $core_period]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {in_data[*] in_valid in_eoe threshold[*] stall}]
set data_outputs [get_ports {kept_data[*]}]
set control_outputs [get_ports {kept_valid kept_last overflow}]

set_input_delay {*}$outside -max [dict get $budget stream] $stream_inputs
set_input_delay {*}$outside -min -0.1 $stream_inputs
set_output_delay {*}$outside -max [dict get $budget stream] $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
set_output_delay {*}$outside -max [dict get $budget control] $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# Reset
# rst_n is released in step with core_clk at the top, so it is timed as an input, with recovery and removal at the flops.
set_input_delay {*}$outside -max [dict get $budget reset] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max [dict get $budget stream] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [dict get $budget stream] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
