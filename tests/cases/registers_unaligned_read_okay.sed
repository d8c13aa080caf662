# Register file that answers a read of 0x19 with EVENT_COUNT 2 and OKAY
s/EVENT_COUNT_ADDRESS + 8'h8: read_value = event_count\[2\];/EVENT_COUNT_ADDRESS + 8'h8, 8'h19: read_value = event_count[2];/
