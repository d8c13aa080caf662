# Turn the first NAND2 of the netlist into a NOR2
0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /
