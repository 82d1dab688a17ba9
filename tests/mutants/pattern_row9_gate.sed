# test_mode stuck at 0 in the enable of the clock gate of pattern row 9
s/\.enable(row_load\[row\] | test_mode),/.enable(row_load[row] | (row == 9 ? 1'b0 : test_mode)),/
