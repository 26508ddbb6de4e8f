# The rebase keeps only the integer picoseconds of its token's time as the new anchor.
s/anchor_fixed <= time_sum;/anchor_fixed <= {time_sum[COUNT_BITS-1:FRACTION_BITS], {FRACTION_BITS{1'b0}}};/
