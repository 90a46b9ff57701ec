# a block of cache_sums takes its lower half's parity into its syndrome
s/syndrome\[i\]\[level\] = parity\[2\*i+1\];/syndrome[i][level] = parity[2*i];/
