# Register file that loads the read data of an offered AR while the previous response waits
s/assign read_load = s_axi_arvalid && !read_response_valid;/assign read_load = s_axi_arvalid;/
