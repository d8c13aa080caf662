# gdr_top functional mode

# The 100 MHz grade sets CORE_PERIOD_NS to 10.0. Release 1.2 runs at 13.333 ns.
set core_period 13.333
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
}

# core clock
create_clock -name core_clk -period $core_period [get_ports clk]

# Find the register clock gate, the sdlclkp of the clock and reset block. It
# passes every other core pulse, so reg_clk is a generated clock on its output.
set reg_clock_gate {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *] {
  if {[string match *u_clock_reset*u_reg_clock_gate* [get_property $cell full_name]]} {
    lappend reg_clock_gate $cell
  }
}
if {[llength $reg_clock_gate] != 1} {
  error "gdr_top_func.sdc: expected one register clock gate, found [llength $reg_clock_gate]"
}
set reg_clock_pin [get_pins -of_objects $reg_clock_gate -filter "direction == output"]

# register clock, every other core pulse on the gate output
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} $reg_clock_pin

# forwarded register clock, which the AXI4-Lite master runs on
create_generated_clock -name reg_clk_out -source $reg_clock_pin -master_clock reg_clk \
  -divide_by 1 [get_ports reg_clk_out]

# Hold the test controls inactive, because functional mode has no scan shift and the divider runs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] gdr_top_common.sdc]

# port budgets from the mean register arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set axi_reference [at_mean_arrival reg_clk_out]

# fitter streams
set fitter_inputs [get_ports {fit*_data[*] fit*_valid fit*_eoe}]
set_input_delay {*}$core_reference -max 5.3 $fitter_inputs
set_input_delay {*}$core_reference -min 0.0 $fitter_inputs

# kept-track stream
set_output_delay {*}$core_reference -max 6.7 [get_ports {out_data[*] out_sector[*] out_event[*] out_last out_valid}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {out_data[*] out_sector[*] out_event[*] out_last out_valid}]
set_input_delay {*}$core_reference -max 6.7 [get_ports out_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports out_ready]

# AXI4-Lite on the forwarded register clock
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_reference -max 12.0 $axi_inputs
set_input_delay {*}$axi_reference -min 0.0 $axi_inputs
set_output_delay {*}$axi_reference -max 12.0 $axi_outputs
set_output_delay {*}$axi_reference -min 0.0 $axi_outputs

# test ports, 40% of the period
set test_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_reference -max $test_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_reference -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[*]}]

# core reset
set_input_delay {*}$core_reference -max $test_budget [get_ports rst_n]
set_input_delay {*}$core_reference -min 0.0 [get_ports rst_n]

# rst_n is asynchronous and enters a two-flop synchronizer, so its hold check
# means nothing. Bound it to one core period instead.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]

# register reset
set_input_delay {*}$axi_reference -max 12.0 [get_ports s_axi_aresetn]
set_input_delay {*}$axi_reference -min 0.0 [get_ports s_axi_aresetn]

# s_axi_aresetn is asynchronous. It sets the pending flop and masks the AXI
# ready and valid outputs at once, so it gets no hold check. The port keeps the
# AXI input delay, which the bound counts in from the forwarded clock's
# reference pin, so the bound is that budget plus one register period: the mask
# reaches the master within one AXI cycle of the reset reaching the pin.
set_max_delay -ignore_clock_latency -from [get_ports s_axi_aresetn] [expr {12.0 + 2 * $core_period}]
set_false_path -hold -from [get_ports s_axi_aresetn]
