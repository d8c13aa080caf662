# Move in_data[0] 5 um into the partition, off its pin shape and label
/^  PIN in_data\[0\]$/,/^  END in_data\[0\]$/ s/^\( *RECT  [0-9.]*\) 0 \([0-9.]*\) 0\.49 ;/\1 5 \2 5.49 ;/
