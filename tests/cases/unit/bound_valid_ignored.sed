# The anchor takes the group's bound whether or not the group still has one.
s/assign bound_later = bound_valid & time_before(early_anchor, bound_time);/assign bound_later = time_before(early_anchor, bound_time);/
