# Bit 43 of every count difference is inverted.
s/difference_value <= bound_clamped ? '0 : difference_sum;/difference_value <= (bound_clamped ? '0 : difference_sum) ^ (COUNT_BITS'(1) << 43);/
