# gdr_chain, mode capture

# Clock
# Stuck-at capture runs at the shift rate on the same pin.
create_clock -name core_clk -period 40.0 [get_ports clk]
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
# Hold scan_en low: in capture the clock gates follow their enables and every scan flop loads its data input.
set_case_analysis 0 [get_ports scan_en]

# Reset
# Hold rst_n high: the top drives it from its core reset, which test_mode keeps released.
set_case_analysis 1 [get_ports rst_n]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# 40% of the period is spent outside the partition, counted from the mean clock arrival at the registers.
# The inputs' minimum is below zero as in func, because the top's launch flops sit on the same tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {in_data[*] in_valid in_eoe threshold[*] stall}]
set stream_outputs [get_ports {kept_data[*] kept_valid kept_last overflow}]

set_input_delay {*}$outside -max 16.0 $stream_inputs
set_input_delay {*}$outside -min -0.1 $stream_inputs
set_output_delay {*}$outside -max 16.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs
set_input_delay {*}$outside -max 16.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
