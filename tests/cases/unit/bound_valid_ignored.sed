# The anchor takes the group's bound whether or not the group still has one.
s/        floor_valid <= bound_valid;/        floor_valid <= 1'b1;/
