# Turn every plain scan flop of the DEF into a delay cell
s/ sky130_fd_sc_hd__sdfxtp_1 / sky130_fd_sc_hd__dlygate4sd3_1 /
