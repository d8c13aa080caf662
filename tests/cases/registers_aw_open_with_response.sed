# Register file that accepts AW while the previous write response waits for bready
s/assign write_address_open = !write_address_full && !write_response_valid;/assign write_address_open = !write_address_full;/
