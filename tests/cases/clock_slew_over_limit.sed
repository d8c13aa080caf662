# Raise the slew of the first clocked clock-gate pin to 0.9 ns
0,/^\([^\t]*\t[^\t]*\tgate\t[^\t-][^\t]*\t[a-z]*\t\)[0-9.][0-9.]*$/s//\10.900/
