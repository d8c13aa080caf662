# Keep the write slot on the first entry, so the second entry never loads
s/write_slot <= write_slot ^ in_load;/write_slot <= 1'b0;/
