# Register file that raises arready while the previous read response waits for rready
s/assign s_axi_arready = !read_response_valid && transfer_allowed;/assign s_axi_arready = transfer_allowed;/
