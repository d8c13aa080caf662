# Register file that drops the read response after one register cycle, taken or not
s/end else if (s_axi_rvalid && s_axi_rready) begin/end else if (s_axi_rvalid) begin/
