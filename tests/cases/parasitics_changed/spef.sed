# The first net's total capacitance doubled in its first digit
0,/^\*D_NET \(\S*\) \([0-9]\)/s//*D_NET \1 9\2/
