# Serve the lowest waiting sector whatever the mask holds
s/^  assign request = (masked != '0) ? masked : head_valid;$/  assign request = head_valid;/
