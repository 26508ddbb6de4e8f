# anchor_fixed loses its asynchronous reset and keeps its value through the chip and group resets.
/^      anchor_fixed <= '0;$/d
