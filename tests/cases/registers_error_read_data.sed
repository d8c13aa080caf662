# Register file that returns CHAIN_DEPTH as the data of a read that answers SLVERR
s/default: read_error = 1'b1;/default: begin read_error = 1'b1; read_value = CHAIN_DEPTH; end/
