# A word behind the published count across a wrap loses bit 12 of its extended count's high part.
s/extended_high = published_high - HIGH_BITS'(1);/extended_high = (published_high - HIGH_BITS'(1)) \& ~(HIGH_BITS'(1) << 12);/
