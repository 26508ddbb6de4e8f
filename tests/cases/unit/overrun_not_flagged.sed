# A start that finds the anchor queue full leaves the overrun flag clear.
s/        anchor_overrun <= 1'b1;/        anchor_overrun <= 1'b0;/
