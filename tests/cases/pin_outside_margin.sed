# Move out_ready, the last south pin, to 20 um from the die's east edge
/^    - out_ready + NET out_ready/,/FIXED/ s/FIXED ( [0-9]* \([0-9]*\) ) N/FIXED ( 3236340 \1 ) N/
