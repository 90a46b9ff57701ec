# the adders of count_ones lose the carry that ripples through a bit
s/carry = (low\[k\] & high\[k\]) | (carry & (low\[k\] ^ high\[k\]));/carry = low[k] \& high[k];/
