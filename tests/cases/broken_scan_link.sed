# Tie the scan input of the first scan flop of the netlist low
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
