# Setup uncertainty of three periods, which no path meets
set_clock_uncertainty -setup 40.0 [all_clocks]
