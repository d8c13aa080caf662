# Register file that drops the write response after one register cycle, taken or not
s/end else if (s_axi_bvalid && s_axi_bready) begin/end else if (s_axi_bvalid) begin/
