# Turn the first repair buffer of the cell session into a cell of no known function
0,/^\(rebuffer[0-9]*\t[^\t]*\t[^\t]*\t\)buffer\t/s//\1other\t/
