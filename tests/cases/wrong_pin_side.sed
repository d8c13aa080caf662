# Move kept_valid from the south edge to the west edge
/^    - kept_valid + NET kept_valid/,/FIXED/ s/FIXED ( [0-9]* [0-9]* ) N/FIXED ( 245 600000 ) E/
