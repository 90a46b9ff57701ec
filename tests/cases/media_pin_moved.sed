# the first pin of port 1 moved south among the pins of port 2, at y = 100 um
/^    - mp1_cmd_valid /,/FIXED/ s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 100000 )/
