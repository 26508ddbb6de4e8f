# The rebase anchor lands about 4 us early, so the pin's time steps back at the switch count.
s/anchor_fixed <= time_sum;/anchor_fixed <= time_sum - (COUNT_BITS'(1) << 30);/
