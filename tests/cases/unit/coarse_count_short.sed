# Bit 17 of the coarse count never sets, so the count wraps after 2^17 cycles.
s/cycle_count <= cycle_count + COARSE_BITS'(1);/cycle_count <= (cycle_count + COARSE_BITS'(1)) \& ~(COARSE_BITS'(1) << 17);/
