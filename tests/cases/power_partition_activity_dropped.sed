# Drop the activity of every net inside the partitions
/^u_chain[0-9]\//d
