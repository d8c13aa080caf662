# Tie the scan enable of the second partition high
/^ *gdr_chain u_chain1 (/,/;/s/\.scan_en([^)]*)/.scan_en(1'b1)/
