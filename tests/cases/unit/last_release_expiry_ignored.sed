# The anchor takes the last released time whether or not it is still valid.
s/        floor_valid <= last_valid;/        floor_valid <= 1'b1;/
