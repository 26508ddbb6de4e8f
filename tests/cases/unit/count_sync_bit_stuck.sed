# Bit 21 of the Gray count never reaches the core side.
s/\.d(published_gray\[bit_index\]),/.d(bit_index == 21 ? 1'b0 : published_gray[bit_index]),/
