# The long flag ignores the 2^38 ps expiry, so a level held for 1.1 s is judged by its 40-bit remainder.
s/(previous_old | expired | (width >/((width >/
